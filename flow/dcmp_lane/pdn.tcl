# ============================================================================
# pdn.tcl : lane power grid, rails to M6 straps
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

# The M6 straps are the lane's supply pins, which the top meets from M7
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $m6_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' supply bars run across them on M4, under the core's M5 straps
define_pdn_grid -name sram -macro -cells $sram_masters -halo [lrepeat 4 $macro_keepout]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks and figures
# ----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_supplies
report_cell_figures
save_stage pdn
