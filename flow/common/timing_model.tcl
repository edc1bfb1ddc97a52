# ============================================================================
# timing_model.tcl : Liberty model of a routed level, one corner
# ============================================================================

# One corner is loaded per session (FLOW_CORNERS), because with several the
# model of the fast corner takes the slow clock-to-output. The constraints
# are read as for the level's views (block_views): they keep the arcs of
# both modes and leave out set_driving_cell, which the model would
# otherwise count into every arc.
source [file join [file dirname [info script]] stage.tcl]
if {[llength $corners] != 1} {
  error "a timing model is written with exactly one corner loaded"
}
set corner [lindex $corners 0]
read_db [stage_input place]

# The routed level's model takes that corner's extracted parasitics, and
# its port budgets follow the built tree. The parasitics are read again
# after the constraints, which set the port loads.
set spef [flow_env FLOW_SPEF ""]
set ::clock_tree_built [expr {$spef ne ""}]
set block_views 1
if {$spef ne ""} {
  read_spef $spef
}
read_constraints
set_wire_values
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set views [flow_env FLOW_VIEWS build/$design/views]
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
