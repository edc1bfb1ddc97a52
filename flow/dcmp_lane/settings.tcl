# ============================================================================
# settings.tcl : lane floorplan, grid, scan and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set target_utilization  0.56      ;# cells and macros over the core
set aspect_ratio        1.40      ;# width over height, landscape
set die_area_goal       23880.0   ;# um2, the outline frozen at RTL freeze
set core_margin         2.16      ;# die edge to core, on the row, site and M4 grids
set macro_keepout       2.16      ;# rows cut around every SRAM
set min_tap_row         14.0      ;# shorter row pieces beside a macro get no tap
set tap_distance        25        ;# tapcell step, as the kit's script

# Macro columns from west to east. The table SRAMs stand stacked at the west
# end with their pins facing east, beside the aligners and decoders. The
# window banks stand in two facing pairs, so that the rotator and the hazard
# logic sit in the channel of each pair. The middle two banks stand back to
# back.
set macro_columns {
  {fakeram_256x64  MY  west}
  {fakeram_256x128 MY  channel}
  {fakeram_256x128 R0  channel}
  {fakeram_256x128 MY  abut}
  {fakeram_256x128 R0  channel}
}
set macro_align_x       0.144     ;# lcm of the M3 and M5 pitches
set macro_align_y       0.048     ;# M4 pitch, so the left-edge pins are on track

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# All signal pins are on the north edge in groups by port prefix, west to
# east, with clk_core at the middle of the edge.
set pin_edge            north
set pin_layer           M5
set pin_groups          {pg_ st_ rq_ rst_n rd_ ln_ cfg_ scan_}
set clock_port          clk_core
set pin_corner_space    4.32
set pin_clock_gap       1.152     ;# free stretch each side of the clock pin

# ----------------------------------------------------------------------------
# Layers and wires
# ----------------------------------------------------------------------------

set signal_layers       M2-M6
set clock_layers        M5-M6
set clock_wire_layer    M5
set top_signal_layer    M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid_pin_layer      M6
set rail_width          0.018
set rail_pitch          0.54
set m5_strap            {width 0.12  spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap            {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_clocks   {clk_core clk_core clk_core clk_core}
set scan_slice          4.0       ;# um, width of the serpentine's slices
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_enable_port    scan_en
set scan_exclude        {}        ;# by name, beside the synchronizer stages found by query

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.62
set place_repair_timing 1         ;# setup repair after design repair
set timing_target_ns    -0.056

# Hold repair on the global routes keeps 6 ps in hand. Repaired to 0 there,
# the lane read -0.3 ps at FF after detailed routing (run 007); the flat
# reading at the top also takes a few ps more from a lane's hold.
set route_hold_margin_ps 6.0
