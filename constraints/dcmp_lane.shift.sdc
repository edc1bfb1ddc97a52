# ============================================================================
# dcmp_lane.shift.sdc : lane constraints, scan shift mode
# ============================================================================

set_cmd_units -time ps -capacitance fF
source [file join [file dirname [info script]] grade.tcl]
source /opt/signoff/sdc.tcl

# The lane's timing views are written with block_views set to 1. They then
# keep both the functional and the scan arcs for the top's two modes, with
# no case analysis or false path, and no port driver, which the timing
# model would add to every arc.
set block_views [expr {[info exists ::block_views] && $::block_views}]

# ============================================================================
# clk_core
# ============================================================================

set core_period 10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# Scan shift
# Shift mode holds the scan enable and the scan mode high, so every scan
# flop takes its scan input and every clock gate is open. Functional mode
# holds both low.
if {!$block_views} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# ============================================================================
# Ports
# ============================================================================

# Drivers and loads
if {!$block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets
# Every lane input goes straight into a flop and every output comes
# straight from one, so the lane keeps 30% of the cycle at its ports and
# leaves 70% to the top's wires, repeaters and spine registers.
set port_share   0.7
set core_outside [at_mean_arrival clk_core]
set lane_inputs  [all_inputs -no_clocks]
set lane_outputs [all_outputs]

set_input_delay  {*}$core_outside -max [expr {$port_share * $core_period}] $lane_inputs
set_input_delay  {*}$core_outside -min 0                                   $lane_inputs
set_output_delay {*}$core_outside -max [expr {$port_share * $core_period}] $lane_outputs
set_output_delay {*}$core_outside -min 0                                   $lane_outputs

# ============================================================================
# Design rules
# ============================================================================

set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]
