# ============================================================================
# place.tcl : timing-driven placement, design repair, legal placement
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] repair.tcl]
open_stage scan_stitch

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design {*}[repair_design_margins]
if {$place_repair_timing} {
  repair_timing -setup
}
detailed_placement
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
report_congestion_figures place
save_stage place
