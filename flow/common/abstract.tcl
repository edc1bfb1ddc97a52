# ============================================================================
# abstract.tcl : lane LEF abstract for the top
# ============================================================================

# From the grid stage on, the abstract has the lane's outline, its signal
# pins on the north edge and its M6 supply straps as pins. Every layer the
# lane uses is closed over the whole lane, so the top routes over it on M7
# alone.
source [file join [file dirname [info script]] .. common stage.tcl]
read_db [stage_input place]
set views [flow_env FLOW_VIEWS build/$design/views]
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$design.lef
