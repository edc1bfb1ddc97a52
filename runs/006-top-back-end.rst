.. ===========================================================================
.. 006-top-back-end.rst : top clock tree, routing, GDS and first sign-off
.. ===========================================================================

===================================================
Run 006: top clock tree, routing and first sign-off
===================================================

The top was taken from placement through clock tree, routing, fill, GDS and
the extracted reports by the flow's own stages (``make top-cts top-route
top-final top-gds``, six threads, lane targets held with ``-o``), on the lane
views of run 005 after its floorplan change. The lanes are timed by their
models, so the figures below are estimates for paths inside a lane.

The trial of run 004 used copies of the lane's stage scripts. Its faults
and the fixes now in the flow are below.

=========================================================  =======================================================
Fault in the trial                                         Fix
=========================================================  =======================================================
The tree stage took the lanes' clock pins for SRAMs and    SRAMs by their masters, figures by clock, lane pins as
stopped on the SRAM lead bound; figures mixed both clocks  blocks whose own tree delay comes from the lane's model
Strip fences kept for the tree: leaf buffers out on the    Fences released after placement (``placement_fences``)
lane rows' edges, clock slew up to 288 ps
Tree and route stages legalized without the top's rule     ``legal_placement`` of the top's steps in every stage,
and estimated with plain wire values                       estimates by the extraction rules in every stage
Unread inputs (33) became unconstrained path ends after    Their delays count from the clock edge at the pin,
the tree                                                   without a reference pin (``dcmp_top.unread.sdc``)
``scan_in[7]`` to the ``pclk`` scan inputs, timed under    The ``pclk`` chain's ports take ``pclk`` in functional
the crossing bound with the tree's latency, -294 ps        mode too, as in shift mode, so no crossing is left
Global route with 29 edges over capacity at 0.25           0.15 at the top (``route_layer_adjustment``)
One clock pin at 50.9 ps                                   Spine trunk, strong tree buffers (below)
=========================================================  =======================================================

The unread inputs are ``m_axi_rlast``, ``apb_penable``, ``apb_pprot``,
``apb_paddr[1:0]``, ``apb_pstrb[3:2]`` and 24 bits of ``apb_pwdata``, the
same as the sign-off configuration's list of unread inputs. After the tree,
``at_mean_arrival`` adds a reference pin, from which the timer gives every
input an arrival, and an input with an arrival and no load is a path end
that no check constrains.

The clock tree decisions are below, each from the tree stage's estimates
at SS, the first three on the placement of run 004 and the rest on this
run's.

================================================  ====  =========  ========  ==========
Tree                                              Skew  Hierarchy  Max slew  Hold cells
================================================  ====  =========  ========  ==========
Stock tree from the pin (trial of run 004)        52.7  --         69.5      1,521
Trunk to the middle, first buffer 85 um from pin  33.0  66.1       52.9      3,687
First buffer beside the pin                       25.0  52.8       70.2      --
Nets over 42 ps halved by a buffer                59.7  75.5       48.4      --
Same, lanes taken from higher tree nets           76.4  103.2      50.4      --
Aim 46 ps, lane buffers halfway to their net      53.3  96.3       45.9      --
Tree of the two strongest buffers only (kept)     21.6  59.0       46.7      1,980
================================================  ====  =========  ========  ==========

The hierarchy column is the spread over the top's flip-flops and each
lane's pin arrival plus the longest clock tree path of the lane's model.
The tree builder balances a lane's pin on the middle of the model's
shortest and longest paths, and the shortest is the lane's early SRAM
clock, so the lanes came out about 40 ps late. Each lane's own buffer now
takes its clock from the tree net that brings the lane's flip-flops
nearest the top's mean, where the slew aim allows (three of six moved).

With the halving buffers of the slew step the top's own skew rose, the
more the more nets were halved. With the tree built of BUFx12 and BUFx16f
alone, no net needed a halving buffer and skew fell to 21.6 ps.

The routed layout's figures, extracted with one corner a session, are
below.

======  =========  ===  ========  ============  ====  =========  ==============
Corner  Setup WNS  TNS  Hold WNS  Mean latency  Skew  Hierarchy  Max clock slew
======  =========  ===  ========  ============  ====  =========  ==============
SS      +13.5 ps   0    +27.8 ps  544 ps        24.9  62.0       49.1 ps
TT      +167.8 ps  0    +16.5 ps  431 ps        18.1  50.9       45.2 ps
FF      +220.3 ps  0    +8.7 ps   382 ps        21.7  46.3       44.3 ps
======  =========  ===  ========  ============  ====  =========  ==============

The ``pclk`` tree has 0.7 ps of skew and 18.1 ps of slew at SS. Detailed
routing left no violation, and global routing left 18 edges over the
adjusted capacity, all with free tracks. The first route of this layout
left one data pin at 90.4 ps, ``rebuffer14246/A`` at the end of 74 um in
the spine, which the routed repair on the extracted wires now mends
(``route_repair_extracted``). The project's clock-layer script read
100.000% of non-leaf clock wire on M6 and M7 (138 nets, 42.4 um of pin
access left out).

The first whole sign-off of the top (``signoff run signoff/dcmp_top.toml
-j 6``) ran on this layout. Slack passed in every mode and corner (39
items), as did constrained, exceptions, sdc, clocks, placement, grid,
power, macros, crossings, DRC, LVS, structure, coverage and mutants.
The run stopped after the sdc check, about 55 minutes in, without a
verdict, so routing, antenna, IR drop, levels and the goals of the top were
not judged and count as failed until a whole run reports them. The failing items known when this record was written are below.

==========  ===========================================================  ===========================================
Check       Item                                                         Cause, as far as known
==========  ===========================================================  ===========================================
electrical  ``slew/func/SS``: 5 pins over, worst ``_40150_/A`` 101.6 ps  Sign-off's extraction reads about 7 ps more
            (80 ps), 4 to 5 pins at TT and FF                            slew than the flow's on long spine wires
electrical  ``slew/shift/SS``: 207 pins, worst ``fill1_data[213]``       Shift mode loads every output with 5 fF,
            102.3 ps                                                     against 3 fF on the fill ports in func mode
electrical  ``port_buffers``: ``apb_pready`` meets logic unbuffered      Output ports get no buffer in the flow
equiv, rtl  ``macros``: ``u_lane0..5/scan_in[0]`` differ                 Stitched scan chains into the lanes, which
                                                                         ``[[inserted]]`` does not name
gatesim     18 of 18 runs: lane assertions at 1 ns (``dcmp_line_asm``    Lane RTL checks fire before the reset has
            line 206, ``dcmp_token_seq`` line 624)                       reached the lanes in the netlist simulation
==========  ===========================================================  ===========================================

The project's clock-slew script, on sign-off's parasitics of the same
layout, read 56.1 ps at SS, 53.3 ps at TT and 53.0 ps at FF (four tree pins
over 50 ps: ``clkbuf_leaf_0``, ``clkbuf_4_0_0``, a lane's own buffer and
``clkbuf_6_4_0``), where the flow's extraction read 49.1 ps. The tree's
slew aim of 46 ps leaves too little for that difference.

