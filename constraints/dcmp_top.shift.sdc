# ============================================================================
# dcmp_top.shift.sdc : top constraints, scan shift mode
# ============================================================================

set_cmd_units -time ps -capacitance fF
source [file join [file dirname [info script]] grade.tcl]
source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# clk_core
set core_period 10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# pclk
set apb_period 10000

create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold  8  [get_clocks pclk]

# Scan shift
# Shift mode holds the scan enable and the scan mode high, so every scan
# flop takes its scan input and every clock gate is open. Functional mode
# holds both low.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Resets released
# The tester holds both resets released while the chains shift, and
# functional mode times them.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports presetn]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Unread inputs
# ============================================================================

source [file join [file dirname [info script]] dcmp_top.unread.sdc]

# ============================================================================
# Ports
# ============================================================================

set shift_budget 4000
set core_outside [at_mean_arrival clk_core]
set apb_outside  [at_mean_arrival pclk]

# Scan chains
# The last chain holds the pclk flops and the others the clk_core flops.
set scan_last  [expr {[llength [get_ports scan_in*]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $scan_last} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set apb_chain [list "scan_in\[$scan_last\]" "scan_out\[$scan_last\]"]

# clk_core ports
set core_ports   [get_ports [concat {m_axi_* desc_* fill0_* fill1_* scan_en scan_mode} $core_chains] -filter "direction == input"]
set core_inputs  [read_inputs $core_ports]
set core_unread  [unread_inputs $core_ports]
set core_outputs [get_ports [concat {m_axi_* desc_* fill0_* fill1_*} $core_chains] -filter "direction == output"]

set_input_delay  {*}$core_outside -max $shift_budget $core_inputs
set_input_delay  {*}$core_outside -min 0             $core_inputs
set_input_delay  -clock clk_core  -max $shift_budget $core_unread
set_input_delay  -clock clk_core  -min 0             $core_unread
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0             $core_outputs

# pclk ports
set apb_ports   [get_ports [concat {apb_*} $apb_chain] -filter "direction == input"]
set apb_inputs  [read_inputs $apb_ports]
set apb_unread  [unread_inputs $apb_ports]
set apb_outputs [get_ports [concat {apb_* irq} $apb_chain] -filter "direction == output"]

set_input_delay  {*}$apb_outside -max $shift_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0             $apb_inputs
set_input_delay  -clock pclk     -max $shift_budget $apb_unread
set_input_delay  -clock pclk     -min 0             $apb_unread
set_output_delay {*}$apb_outside -max $shift_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0             $apb_outputs

# ============================================================================
# Clock-domain crossings
# ============================================================================

source [file join [file dirname [info script]] dcmp_top.crossings.sdc]

# ============================================================================
# Design rules
# ============================================================================

set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]
