# ============================================================================
# hier.func.sdc : two-level netlist, functional mode
# ============================================================================

set_cmd_units -time ps -capacitance fF
source [file join [file dirname [info script]] .. .. .. constraints grade.tcl]

create_clock -name clk -period 200 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]
set_input_delay  20 -clock clk [get_ports din]
set_output_delay 20 -clock clk [get_ports dout]
