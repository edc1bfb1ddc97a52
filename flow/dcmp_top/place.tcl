# ============================================================================
# place.tcl : top placement, repair, strip members, legal placement
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] .. common repair.tcl]
open_stage scan_stitch
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design {*}[repair_design_margins]
if {$place_repair_timing} {
  repair_timing -setup
}
lassign [legal_placement] moved joined
figure cells_moved_off_lane_rows   $moved
figure repair_cells_joining_strips $joined

# A second setup repair on the legal places mends the wires that legal
# placement lengthened, and places its own cells legally in the same way.
# Design repair is left to the clock tree stage: here it buffered the
# crossings again with chains of small buffers, which cost up to 130 ps.
estimate_parasitics -placement
if {$place_repair_timing} {
  repair_timing -setup
}
lassign [legal_placement] moved joined
figure cells_moved_off_lane_rows_again   $moved
figure repair_cells_joining_strips_again $joined
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supplies
check_macros
check_constraints place

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

report_cell_figures
report_timing_figures
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_output place].limits.txt
report_congestion_figures place
save_stage place
