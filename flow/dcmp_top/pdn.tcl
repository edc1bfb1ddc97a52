# ============================================================================
# pdn.tcl : top power grid, M8/M9 mesh down to the lanes' M6 pins
# ============================================================================

source [file join [file dirname [info script]] .. common stage.tcl]
open_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5/M6 straps feed the cells of the spine and the strips. M7
# straps cross the whole die, lanes included, under the M8/M9 mesh, whose
# M9 straps are the top's supply pins.
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $m6_strap]
add_pdn_stripe -grid core -layer M7 {*}[dict_options $m7_strap]
add_pdn_stripe -grid core -layer M8 {*}[dict_options $m8_strap]
add_pdn_stripe -grid core -layer M9 {*}[dict_options $m9_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Lane grid
# ----------------------------------------------------------------------------

# The lanes' supply pins are their M6 straps, met by the M7 straps above
define_pdn_grid -name lanes -macro -cells $lane_master -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# ----------------------------------------------------------------------------
# Checks and figures
# ----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_supplies
report_cell_figures
save_stage pdn
