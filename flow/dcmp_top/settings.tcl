# ============================================================================
# settings.tcl : top floorplan, grid, scan and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------

set block_lefs          {build/dcmp_lane/views/dcmp_lane.lef}
set block_libs          {build/dcmp_lane/views/dcmp_lane_CORNER.lib}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set lane_master         dcmp_lane
set die_area_goal       228550.0  ;# um2, the outline goal
set aspect_ratio        2.00      ;# die width over height
set core_margin         2.16      ;# die edge to core
set max_channel         8.0       ;# um between the lanes of a row
set lane_pitch_grid     0.432     ;# lane origins on the site, M3 and M5 grids
set lane_keepout        1.08      ;# rows kept off the lanes' pin edges
set min_tap_row         14.0      ;# shorter row pieces beside a macro get no tap
set tap_distance        25
set margin_layers       {M2 M4 M6} ;# closed beside the lane rows

# Spine and strip heights follow from the wires that run east and west in
# them and from their cells. The eight-lane top, with a spine of 70.74 um,
# routed globally without overflow with 1,254 wires, 52% of the M4 and M6
# tracks, at the busiest cut of its spine. Scan and repair took its cells
# from 6,837 to 12,041 um2.
set cross_layers        {M4 M6}   ;# east-west layers above the cells' M2
set route_share         0.52      ;# of those tracks, for wires across the spine
set cell_growth         1.80      ;# placed over synthesized cell area

# Strips by port prefix, and the registers that the RTL keeps beside the
# port registers (the queues behind them). The strips stand at the north
# and south ends of the west column, under their pins.
set north_ports         {m_axi_*}
set south_ports         {fill0_* fill1_*}
set north_registers     {*.north_* *axi*.out_* *axi*.r_ready_shown* open_north*}
set south_registers     {*.south_* *concentrator*.out_* open_south*}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set west_ports          {desc_* apb_* irq clk_core rst_core_n pclk presetn scan_*}
set clock_port          clk_core
set pin_layers_vertical   {M5}
set pin_layers_horizontal {M4}
set pin_corner_space    10.0
set pin_map             pin_map.tcl ;# frozen places, beside this file; empty places by edge

# ----------------------------------------------------------------------------
# Layers and wires
# ----------------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M6-M7
set clock_wire_layer    M7
set top_signal_layer    M7

# Estimates follow the kit's extraction rules. The plain wire values price
# every wire at the average of the signal layers, so that the long wires
# across a row of lanes, which run on the upper layers, seemed to break the
# slew limit, and repair put buffers on most of them, over the lanes.
set estimate_by_extraction_rules 1

# Global routing keeps a share of every signal layer free. At 0.25 the
# top's global route left 29 edges over capacity, at 0.15 none.
set route_layer_adjustment 0.15

# Repair once more on the extracted wires of the detailed route
set route_repair_extracted 1

# OpenROAD's extraction with each via cut priced, as sign-off extracts,
# read the top's hold at FF 15 ps worse than the router's own extraction
# (run 007), so hold repair on the routed layout keeps that in hand. The
# same reading put the edges of long nets across a lane row up to 40 ps
# slower; wide wires on them, as an ECO on that reading, made them slower
# still (run 007), and they stand open.
set route_hold_margin_ps 16.0

# The read port's outputs, which the north strip's registers drive, get a
# delay cell ahead of their port buffer (repair.tcl)
set output_delay_ports  {m_axi_*}
set output_delay_cell   HB2xp67_ASAP7_75t_L

# Design repair keeps a quarter of the 80 ps data slew limit in hand. On the
# long wires of the spine sign-off's extraction read up to 101.6 ps where the
# flow's, after its repair on the extracted wires, read under 80 (run 006).
set repair_slew_margin_pct 25

# The ECO on the extracted routed layout holds the same quarter (eco.tcl):
# any data pin over 60 ps at SS there starts design repair with that
# margin. Without it the ECO repaired only against the limit itself, and
# a repair buffer on the scan_mode net in the spine read 74.8 ps at SS in
# sign-off (release 1.5, run 015), with 23 pins over 60 ps in the flow's
# own reading of the same parasitics.
set eco_slew_aim_ps 60.0

# Shift mode loads every output with 5 fF, functional mode the fill ports
# with 3 fF; the flow repairs and times for 5 fF on every output, so that
# the fill ports' drivers hold the slew limit in both modes.
set flow_output_load_ff 5.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Rails and M5/M6 straps in the spine and strips as in the lane, M7 straps
# over everything down onto the lanes' M6 pins, and the M8/M9 mesh that the
# bumps feed. With M8 straps every 25 um the static drop read 2.57% on VDD
# and 2.61% on VSS, at a lane of the south row, against 2% (run 007); M8
# carries no signal, and straps every 12.5 um halve the way to the M7
# straps over the lanes.
set grid_pin_layer      M9
set rail_width          0.018
set rail_pitch          0.54
set m5_strap            {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set m6_strap            {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap            {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set m8_strap            {width 1.6   spacing 1.6   pitch 12.5 offset 5.0}
set m9_strap            {width 1.6   spacing 1.6   pitch 25.0 offset 5.0}
set m6_m7_cut_pitch     0.078     ;# V6 spacing, which the default via arrays break
set m8_m9_cut_pitch     0.114

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain k below the lane count runs through top flip-flops and then the
# four chains of lane k; one more chain takes the rest of the clk_core
# flip-flops and the last the pclk ones.
set scan_block_master   dcmp_lane
set scan_block_chains   4
set scan_core_clock     clk_core
set scan_other_clock    pclk
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_enable_port    scan_en
set scan_exclude        {}        ;# by name, beside the synchronizer stages found by query
set scan_slice          4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.50
set place_repair_timing 1         ;# setup repair after design repair
set timing_target_ns    -0.056

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The strips' fences hold their registers through placement. Kept for the
# tree, they left the strips' leaf buffers out on the lane rows' edges, with
# clock slews of up to 288 ps.
set placement_fences    {north_strip south_strip}

# Trunk from the clock pin along the spine to the centre of the branches,
# which carry the clock to one tap for each column of lanes and one in the
# west column (steps.tcl), and the slew that the tree's nets are held to
# at SS, below the 50 ps limit by a reserve for routing. At this aim the
# flow's extraction read 49.1 ps at most and sign-off's 56.1 ps (run 006).
# Lower aims, splits of branch nets by side, moved drivers and shorter
# spans between the tree builder's buffers all left 47 to 73 ps on some
# net, and most raised the skew (run 007).
set clock_slew_aim_ps   46.0
set clock_resize_ps     46.0      ;# slew above which a tree net gets the strongest driver

# The trunk's and branches' nets are bound by their wire: on the extracted
# layout a span of 73 um read 28 ps at SS and one of 92 um 42 ps. With the
# trunk on the branches' line, the west branches, which ran beside it,
# arrived 9 ps after the east ones on the extracted layout, and with the
# trunk 10.8 um to the north 5 ps after (run 012).
set clock_trunk_buffer  BUFx16f_ASAP7_75t_SL
set clock_trunk_span    85.0      ;# um at most between trunk and branch buffers
set clock_trunk_offset  10.8      ;# um from the branches' line north to the trunk's

# Buffers that bring each tap's registers to the aim (steps.tcl). The
# slowest trim cell, BUFx2, adds 11 ps to one stage, which a tap with a
# single buffer ahead of its tree needs.
set clock_delay_step    8.0       ;# um between the buffers ahead of a tap's tree
set clock_delay_least_ps 5.0      ;# tap earliness left without a buffer
set clock_delay_most    12        ;# buffers ahead of one tap's tree
set clock_trim_cells    {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                         BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# A scripted ECO on the routed layout (eco_clock.tcl) buffers every clock
# net above the leaves whose slew at SS passes this aim on the extracted
# parasitics, 6 ps under the 50 ps limit, for the nets that it routes
# again, which are read only by the next extraction. On run 007's tree the
# flow's extraction and the project's clock slew check on sign-off's
# parasitics both read 46.5 ps (run 008).
set eco_clock_slew_aim_ps 44.0

# Loads of such a net spread wider than this get a buffer on each side: one
# buffer between two tree buffers 97 um apart left the net at 50.9 ps with
# six line credits (run 011)
set eco_clock_split_um    40.0

# Setup that the ECO's repair keeps in hand at SS (eco.tcl), for the nets
# that it routes again: its own reading stood 4.7 ps over the final
# extraction's on the AXI read inputs (run 009)
set eco_setup_margin_ps 8.0

# The tree's own buffers, the two strongest, so that the branches across a
# row of lanes keep their edges without buffers added after the tree
set clock_tree_buffers  {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
