# ============================================================================
# abstract.tcl : LEF abstract of a routed level
# ============================================================================

# The abstract has the level's outline, its signal pins and its supply
# straps as pins: the lane's M6 straps, which the top joins, and the top's
# M9 straps, which the chip's bumps feed. Every layer that the level uses
# is closed over its whole area, so the level above routes over it only on
# the layers that it leaves free (M7 over a lane).
source [file join [file dirname [info script]] stage.tcl]
read_db [stage_input place]
set views [flow_env FLOW_VIEWS build/$design/views]
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$design.lef
