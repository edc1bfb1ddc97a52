# ============================================================================
# dcmp_top.func.sdc : top constraints, functional mode
# ============================================================================

set_cmd_units -time ps -capacitance fF
source [file join [file dirname [info script]] grade.tcl]
source /opt/signoff/sdc.tcl

# The top's timing views for chip integration are written with block_views
# set to 1. They then keep both the functional and the scan arcs, with no
# case analysis or false path on the scan ports, and no port driver, which
# the timing model would add to every arc.
set block_views [expr {[info exists ::block_views] && $::block_views}]

# ============================================================================
# Clocks
# ============================================================================

# clk_core
set core_period 1111

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# pclk
set apb_period 10000

create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold  8  [get_clocks pclk]

# Scan off
# Functional mode holds the scan enable and the scan mode low, which opens
# the functional path of every scan flop, leaves the clock gates to their
# enables and puts the reset synchronizers in the reset path. Shift mode
# holds both high.
if {!$block_views} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================

if {!$block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 3 [get_ports {fill0_* fill1_*} -filter "direction == output"]

# ============================================================================
# Unread inputs
# ============================================================================

source [file join [file dirname [info script]] dcmp_top.unread.sdc]

# ============================================================================
# clk_core ports
# ============================================================================

set core_outside [at_mean_arrival clk_core]

# AXI4 read manager and page descriptors, far fabric
set far_budget   610
set far_unread   [unread_inputs [get_ports {m_axi_* desc_*} -filter "direction == input"]]
set far_inputs   [read_inputs [get_ports {m_axi_* desc_*} -filter "direction == input"]]
set far_outputs  [get_ports {m_axi_* desc_*} -filter "direction == output"]

set_input_delay  {*}$core_outside -max $far_budget $far_inputs
set_input_delay  {*}$core_outside -min 0           $far_inputs
set_input_delay  -clock clk_core  -max $far_budget $far_unread
set_input_delay  -clock clk_core  -min 0           $far_unread
set_output_delay {*}$core_outside -max $far_budget $far_outputs
set_output_delay {*}$core_outside -min 0           $far_outputs

# Fill ports, adjacent cache slices
set fill_budget  445
set fill_inputs  [get_ports {fill0_* fill1_*} -filter "direction == input"]
set fill_outputs [get_ports {fill0_* fill1_*} -filter "direction == output"]

set_input_delay  {*}$core_outside -max $fill_budget $fill_inputs
set_input_delay  {*}$core_outside -min 0            $fill_inputs
set_output_delay {*}$core_outside -max $fill_budget $fill_outputs
set_output_delay {*}$core_outside -min 0            $fill_outputs

# Scan
# scan_in reaches only scan inputs, which scan_en holds off in this mode, so
# it takes the budget of its neighbours on the west edge. Each chain's ports
# take the clock of its flip-flops, as in shift mode: the last chain holds
# the pclk flip-flops and the others the clk_core ones.
set scan_last [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $scan_last} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_outside -max $far_budget [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0           [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $far_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0           [get_ports $core_scan_out]

# scan_out carries no data while scan_en is low, and the chains are timed
# in shift mode.
if {!$block_views} {
  set_false_path -to [get_ports scan_out*]
}

# ============================================================================
# pclk ports
# ============================================================================

set apb_outside [at_mean_arrival pclk]

# APB
set apb_budget  5000
set apb_unread  [unread_inputs [get_ports {apb_*} -filter "direction == input"]]
set apb_inputs  [read_inputs [get_ports {apb_*} -filter "direction == input"]]
set apb_outputs [get_ports {apb_* irq} -filter "direction == output"]

set_input_delay  {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0           $apb_inputs
set_input_delay  -clock pclk     -max $apb_budget $apb_unread
set_input_delay  -clock pclk     -min 0           $apb_unread
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0           $apb_outputs

# Scan chain of the pclk flip-flops
set apb_scan_in  [get_ports "scan_in\[$scan_last\]"]
set apb_scan_out [get_ports "scan_out\[$scan_last\]"]

set_input_delay  {*}$apb_outside -max $far_budget $apb_scan_in
set_input_delay  {*}$apb_outside -min 0           $apb_scan_in
set_output_delay {*}$apb_outside -max $far_budget $apb_scan_out
set_output_delay {*}$apb_outside -min 0           $apb_scan_out

# ============================================================================
# Resets and clock-domain crossings
# ============================================================================

# Resets
# rst_core_n and presetn are asserted asynchronously and released through
# reset synchronizers, so they are bounded to one clk_core period from the
# pin and get no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# Crossings
source [file join [file dirname [info script]] dcmp_top.crossings.sdc]

# ============================================================================
# Design rules
# ============================================================================

set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]
