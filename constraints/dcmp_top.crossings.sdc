# ============================================================================
# dcmp_top.crossings.sdc : clock-domain crossings, both modes
# ============================================================================

# Every crossing is a two-flop synchronizer or data that the APB handshake
# holds stable, so it is bounded to one functional clk_core period and gets
# no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
