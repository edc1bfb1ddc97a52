.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

================================
Stonecrop-DCMP integration notes
================================

1. Deliverables
===============

Release 1.7 of the block (commit 3d166f1, run 017) is handed over as the files
below, which ``make views`` builds from the routed databases of both levels
into ``build/handoff/``. It builds the levels first, and ``make signoff`` runs
it. None of these files is committed.

===============================  ==============================================================
File                             Content
===============================  ==============================================================
``dcmp_top.gds``                 Top layout, with the lane's layout merged into every lane
``dcmp_lane.gds``                Lane layout
``dcmp_top.lef``                 Top abstract, with the frozen pin map of section 3
``dcmp_top_{SS,TT,FF}.lib``      Top timing models, one for each corner
``dcmp_lane.lef``                Lane abstract, the file that the top's floorplan read
``dcmp_lane_{SS,TT,FF}.lib``     Lane timing models, the files that the top's timing read
``dcmp_top.v``                   Top netlist without physical cells, lanes as ``dcmp_lane``
``dcmp_lane.v``                  Lane netlist without physical cells
``dcmp_top_physical.v``          Top netlist with its fill and tap cells
``dcmp_lane_physical.v``         Lane netlist with its fill and tap cells
``dcmp_top_{SS,TT,FF}.spef``     Top parasitics, from the final extraction
``dcmp_lane_{SS,TT,FF}.spef``    Lane parasitics, from the final extraction
``dcmp_top.{func,shift}.sdc``    Top constraints of the functional and the shift mode
``dcmp_top.unread.sdc``          Top inputs that the design never reads, both modes
``dcmp_top.crossings.sdc``       Top clock-domain crossings, both modes
``dcmp_lane.{func,shift}.sdc``   Lane constraints of the functional and the shift mode
``grade.tcl``                    The script that applies the automotive grade to the kit
``MANIFEST.csv``                 Every file with its size, SHA-256, source, commit and run
===============================  ==============================================================

Release 1.7 mends three faults in the RTL of release 1.6 (commit 6f9fd18).
At a chunk's end a lane now stops requesting the rest of the chunk's
segments, where it had read them to their end and held the page's end for
them. A good page now counts as ended once its last line has left its lane,
and no longer after reads of unused stream bytes. Read beats of that unused
rest that are already in flight at the page's end still arrive and are
dropped, and their read errors are ignored. The drain before an abort now
waits for the copy pipeline, so a page whose error is found at its last
chunk's end no longer loses its last data beat. The core half of the APB
handshake now performs an access only out of the reset of ``presetn``,
where a reset by ``presetn`` alone had repeated a write in flight
(section 5).

Both levels were built again from synthesis with the flow, scripts,
constraints, floorplans, grids and clock scripts of release 1.6. The top's
pins stand on the frozen pin map of section 3, and the placements, clock
trees and routing of both levels are new. No ECO or metal-change script was
written for the release.

The router's final netlist holds the fill and tap cells as instances without
connections, and no supply pins. The layout has no decap cells. The netlist
without physical cells is made from it by dropping exactly the lines that
instantiate a ``FILLER``, ``TAPCELL`` or ``DECAP`` cell, and every other
line is kept as written, so the design's own cells are unchanged. The
parasitics are extracted by OpenROAD with the kit's via resistances, as
sign-off extracts them. The kit has one set of extraction rules, so the
three SPEF files of a level are copies of one extraction.

Every constraint file sources ``grade.tcl`` and the sign-off installation's
``/opt/signoff/sdc.tcl``. The latter is not copied, and its size and hash
are listed in the manifest. Each row of the manifest also gives the commit
of the checkout, whether its tree was clean, and the run that ``RUN=NAME``
named on make's command line (``unrecorded`` by default). The release run
named itself (``RUN=017``) on a clean checkout of commit 6213f0a, so the
manifest of release 1.7 gives run 017 with commit 6213f0a and a clean tree.
Commit 3d166f1 adds three runs to the lane's bench list and changes no input
of a layout or of these files.

The check in ``make views`` fails on any of the faults below.

* A file is missing, empty, or differs from its manifest entry.
* A constraint file sources a file that is not beside it.
* A GDS file lacks the lane's cell with shapes.
* A netlist without physical cells is not its physical twin less those
  cells, or its count of standard cells or taps differs from the router's
  figures of the final layout.
* The top's abstract, its three timing models and its netlist do not name
  the same ports, or a signal pin of the top's abstract does not stand
  where the frozen pin map puts it.
* The three timing models of a level differ in their delay arcs, or an
  arc is not faster at TT than at SS and faster again at FF. A model
  written with several corners loaded takes the slow delays into the fast
  view and would hide hold misses at the chip level.
* The top's floorplan did not read the handed-off abstract and slow model,
  or its final timing at a corner did not read that corner's model and
  SPEF.

The last is shown by recomputing the content hash that each of those stages
recorded, with the handed-off copies in place of the build files. It matches
only when the stage read exactly those files and its other inputs are
unchanged since, so a stale top fails as well. ``make views-negative`` runs
the check on four copies, one with a SPEF file emptied, one with the lane's
abstract widened by one site, one with a pin of the top's abstract moved
0.864 um along its edge and one with the top's slow model in place of its
fast one, and passes only when the check fails on each.
``make views-collect`` and ``make views-check`` do the same work as ``make
views`` without building the levels, and can read the build of another
checkout (``BUILD=``, with ``VIEWS=`` outside it and
``VIEWS_RECORDED_BUILD=`` naming that build as its stages ran).

2. Outline and floorplan
========================

The figures of this section and the next come from the top's layout that the
sign-off of run 017 read (layout of commit 6213f0a, the sign-off's copy of
``final.def``). Its die, rows, lane placements and blockages are those of run
012, and its cells were placed anew on the lane's models of release 1.7. The
die is 676.080 by 338.040 um (2.000:1), and the core is inset by 2.160 um on
every side. The six lanes stand in two rows of three at a pitch of 190.512 um,
with channels of 7.776 um in which placement is blocked. The rows reach the
core's north, south and east edges, and a west column of 108.000 um stands
beside them. The south row stands as drawn and the north row is mirrored, so
that the pin edges of both rows face the spine. The lane origins are below.

========  ================  ===========  ============================
Instance  Origin (um)       Orientation  Row
========  ================  ===========  ============================
u_lane0   110.160, 2.160    N            South
u_lane1   300.672, 2.160    N            South
u_lane2   491.184, 2.160    N            South
u_lane3   110.160, 205.200  FS           North, pin edge facing south
u_lane4   300.672, 205.200  FS           North, pin edge facing south
u_lane5   491.184, 205.200  FS           North, pin edge facing south
========  ================  ===========  ============================

The regions of the core are listed below. Every register and repeater of
the top stands in the spine or the west column. The boundary strips stand
at the north and south ends of the column, under their pins, so that no
net of the top crosses a row of lanes. The die's margins beside the lane
rows are closed to M2, M4 and M6. Each strip is sized by the area of its
cells at the floorplan, which are 11,482 in the south strip and 768 in the
north strip.

==============  ==========================================  ==================================================
Region          Extent (um)                                 Content
==============  ==========================================  ==================================================
South lane row  x 110.160 to 673.920, y 2.160 to 132.840    u_lane0 to u_lane2
Spine           x 110.160 to 673.920, y 132.840 to 205.200  Read manager, concentrator with its line queues
                                                            (``LINE_CREDITS``, six lines a lane, each drained
                                                            at one beat every two cycles), lane registers
North lane row  x 110.160 to 673.920, y 205.200 to 335.880  u_lane3 to u_lane5
West column     x 2.160 to 110.160, y 2.160 to 335.880      Dispatcher and descriptor queue, APB registers,
                                                            reset synchronizers, the strips below
South strip     x 2.160 to 109.080, y 2.160 to 57.780       Fill-port boundary registers
North strip     x 2.160 to 109.080, y 330.480 to 335.880    AXI boundary registers
==============  ==========================================  ==================================================

3. Pin map
==========

The block has 1,144 signal pins and two supply pins. Every signal pin is a
rectangle of 0.024 by 0.084 um, on M5 on the north and south edges and on M4
on the west edge, and the east edge has none. The AXI pins on the north edge
and the fill-port pins on the south edge stand over the west column, between
x 10.092 and 108.588 um. In release 1.3 each pin was placed beside the
registers that it reaches, once the cells had a first placement, so the bits
of a bus are not in order along the edge. From release 1.4 on, every signal
pin keeps that place: the scan stage moves each pin onto a frozen pin map
(``flow/dcmp_top/pin_map.tcl``, generated from the routed top of release 1.3
by ``make top-pin-map``), and a port that the map does not hold stops the
build, as do a pin given twice and two pins at one place. After a port
change the top is built once with the map switched off (``pin_map`` set
empty in its settings), which places every pin anew, and the map is written
again from that layout, so a chip that already holds the block then needs
the new map. The top's abstract gives every pin's rectangle. The pins of
each interface are given below by edge, with the span of their centres along
the edge (x on the north and south edges, y on the west edge). Pins of
constant outputs and of inputs that the design does not read stand apart
from their interface, near the ends of the pins' range on each edge.

=====  ========================================  =====  =====  =================================
Edge   Pins                                      Layer  Count  Span (um)
=====  ========================================  =====  =====  =================================
North  AR channel                                M5     41     16.332 to 52.524
       AR constants (``arlen``, ``arsize``,      M5     19     10.092 to 13.932
       ``arburst``, ``araddr[5:0]``)
       ``m_axi_rready``                          M5     1      48.588
       R channel (``rvalid``, ``rdata``,         M5     264    73.164 to 108.588
       ``rid``, ``rresp``)
       ``m_axi_rlast`` (not read)                M5     1      10.476
South  Fill port 0                               M5     298    76.140 to 108.588
       Fill port 1                               M5     298    43.020 to 75.180
       ``fill0_addr[3:0]``, ``fill1_addr[3:0]``  M5     8      13.356 to 14.316
       (constant)
West   Descriptors                               M4     103    168.108 to 191.340
       APB and ``irq``                           M4     57     163.884 to 178.764
       APB inputs not read                       M4     32     10.284 to 11.532 (14), 324.972 to
                                                               326.604 (18)
       ``clk_core``                              M4     1      169.020
       ``pclk``                                  M4     1      172.140
       ``presetn``                               M4     1      178.476
       ``rst_core_n``                            M4     1      178.188
       ``scan_en``                               M4     1      142.956
       ``scan_mode``                             M4     1      172.044
       ``scan_in``                               M4     8      10.092 to 205.356
       ``scan_out``                              M4     8      132.588 to 205.452
=====  ========================================  =====  =====  =================================

The handshake pins of the ports stand inside their groups: ``desc_valid``
at y 176.172 and ``desc_ready`` at 175.212, ``m_axi_arvalid`` at x 52.524
and ``m_axi_arready`` at 52.428, ``m_axi_rvalid`` at 73.164,
``fill0_valid`` and ``fill0_ready`` at 78.636 and 82.380, and
``fill1_valid`` and ``fill1_ready`` at 46.764 and 46.572.

Against release 1.3 no pin has moved. Against release 1.2, every pin kept
its edge, layer and shape, and ``clk_core`` its place, while 1,093 of the
1,144 signal pins moved along their edge with the new placement of release
1.3.

4. Clocks and modes
===================

``clk_core`` (900 MHz) and ``pclk`` (100 MHz) are asynchronous. Both pins
are on the west edge, ``clk_core`` at the height of the spine. The clocks in
each mode and the values that each mode fixes by case analysis are below.
Uncertainty is 33 ps for setup and 8 ps for hold on both clocks in both
modes.

=====  ========  =====  =======  =========  ==========  =======
Mode   clk_core  pclk   scan_en  scan_mode  rst_core_n  presetn
=====  ========  =====  =======  =========  ==========  =======
func   1.111 ns  10 ns  0        0          timed       timed
shift  10 ns     10 ns  1        1          1           1
=====  ========  =====  =======  =========  ==========  =======

Every crossing between the clocks is a two-flop synchronizer or data held
by the APB handshake, and is bounded by ``set_max_delay`` of 1,111 ps with
no hold check, in both directions and both modes. In the functional mode
``rst_core_n`` and ``presetn`` are bounded to 1,111 ps from the pin with no
hold check, since they are asserted asynchronously and released through
synchronizers. In scan mode the synchronizers are bypassed and each reset
pin reaches its logic directly.

The block's tree balances every flip-flop of both levels. At the top, the tree
above the leaves is drawn by script from the floorplan. A trunk of strong
buffers runs from ``clk_core`` along the spine, 10.8 um north of its centre
line, to the centre of a binary tree of branches on that line (x 296.8 um).
The branches end in four taps, one under each column of lanes at the lanes'
clock pins (near x 201.5, 392.0 and 582.5 um) and one a lane pitch further
west (near x 11.0 um), which takes the west column's registers. Every tap lies
the same length of wire and the same number of buffers from the centre. A
column's tap drives a buffer for each of its two lanes and the root of the
tree below it, which the tree builder builds over the registers of the
column's part of the spine. Delay buffers and slower cells ahead of each tap's
tree aim its registers, on the placement's estimate, at the later of the
latest tap's mean arrival and the middle of the lanes' flip-flops at SS, so
that each lane's clock pin leads the top's registers by the lane's own tree
delay. After routing, the clock ECO buffers every net of a tap's tree whose
slew at SS passes 44 ps on the extracted layout. In run 017 one net did (46.5
ps), and the ECO split its loads between two new buffers. The tap positions
are those of run 012. Every clock net above the leaf buffers routes on M6 and
M7 at the top and on M5 and M6 in the lane. The project's check
``clock_layers`` of run 017 finds all of that wire on those layers, pin access
aside: 5,661 um over 106 nets at the top and 3,075 um over 53 nets in the
lane.

The block's clock figures that the SoC's tree must account for are below.
The port budgets count from the mean arrival at the block's registers, so
a SoC tree that gives the block's neighbours the same insertion delay
leaves the budgets of section 6 intact.

==============================  ==========  ==========  ==========  ==============================
Figure                          SS          TT          FF          Source
==============================  ==========  ==========  ==========  ==============================
``clk_core`` mean arrival at    503.6 ps    392.8 ps    344.7 ps    Top sign-off, run 017
the top's port registers
``pclk`` mean arrival at the    51.8 ps     39.0 ps     33.3 ps     As above
top's port registers
Largest distance of a           9.0 ps      7.2 ps      6.3 ps      As above
``clk_core`` port register
from that mean
Skew over the flip-flops of     39.9 ps     --          31.1 ps     Project check
both levels                                                         ``skew_hierarchy``, run 017
Slew at every clock-tree pin    40.8 ps     35.4 ps     34.7 ps     Project check ``clock_slew``,
(limit 50 ps)                                                       run 017
==============================  ==========  ==========  ==========  ==============================

The slew figures are the top's. Its worst pin at SS and TT is the input of a
leaf buffer of the tree builder in the spine
(``clkbuf_leaf_76_clknet_root32548/A``), and at FF the input of the trunk's
buffer at the centre of the branches (``clk_trunk32745/A``). The lane's worst
is 39.9 ps at SS. Read flat at SS, the top's registers arrive 492.4 to 518.5 ps
after ``clk_core`` and the lanes' flip-flops 478.6 to 499.7 ps, so the lanes'
flip-flops set the early end of the skew and the top's own registers the late
end. The lanes' means stand 12.3 to 19.4 ps ahead of the top's mean of
503.5 ps. The lane's own sign-off of run 017 reads a mean ``clk_core`` arrival
of 193.4 ps at SS at its port registers and 14.0 ps of skew inside the lane.

Scan chains are given in the interface document, section 1. In shift mode
``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz. The chains
never mix clocks and never end on a synchronizer's first stage. The run 017
layouts hold 8 chains at the top (59 to 11,652 flip-flops) and 4 in each lane
(2,354 or 2,355), and every chain shifts exactly its length in the project's
scan simulation of run 017.

5. Resets
=========

The minimum lengths are given in the interface document, section 5:
``rst_core_n`` 16 ``clk_core`` cycles and ``presetn`` 4 ``pclk`` cycles.
The clocks must run during each reset, because the reset reaches most
flip-flops synchronously through a pipeline. ``presetn`` is also
synchronized into ``clk_core``, so ``clk_core`` must run while it is
asserted. ``pclk`` may stop while no APB access is in flight, and ``irq``
then holds its value. The SoC must reset the AXI fabric, the descriptor
source and both cache slices together with ``rst_core_n``, since a core
reset withdraws ``m_axi_arvalid`` and ``fillN_valid`` without a handshake and
drops every read still outstanding. ``presetn`` may be applied alone at any
time, and an APB access in flight when it is asserted is performed once or
not at all. The ports open at the eighth ``clk_core`` edge after the release
(interface document, section 5.1).

6. Port budgets
===============

The input and output delays of the constraints are below, by interface and
mode. Each maximum is the time that the SoC's wires and logic outside the
block may take, counted from the clock edge at the block's registers, and
each minimum is 0. Sign-off's ``[[timing.port]]`` entries give the same
figures.

==================  ========================  ========  ======================  =========
Interface           Ports                     Clock     func                    shift
==================  ========================  ========  ======================  =========
AXI4 read manager   ``m_axi_*``               clk_core  610 ps                  4,000 ps
Page descriptors    ``desc_*``                clk_core  610 ps                  4,000 ps
Fill ports          ``fill0_*``, ``fill1_*``  clk_core  445 ps                  4,000 ps
APB                 ``apb_*``, ``irq``        pclk      5,000 ps                4,000 ps
Scan chains 0 to 6  ``scan_in``,              clk_core  610 ps, ``scan_out``    4,000 ps
                    ``scan_out``                        false path
Scan chain 7        ``scan_in[7]``,           pclk      610 ps, ``scan_out``    4,000 ps
                    ``scan_out[7]``                     false path
Resets              ``rst_core_n``,           --        1,111 ps max delay, no  held at 1
                    ``presetn``                         hold
Scan control        ``scan_en``,              --        held at 0               held at 1
                    ``scan_mode``
==================  ========================  ========  ======================  =========

The inputs that the design does not read (``m_axi_rlast``, ``apb_pprot``,
``apb_penable``, ``apb_paddr[1:0]``, ``apb_pstrb[3:2]`` and the unused
``apb_pwdata`` bits) get the same budgets counted from the clock edge at the
pin. ``m_axi_arready``, ``fill0_ready`` and ``fill1_ready`` enable their
channel's output register directly, so their budget covers that logic.

The lane keeps 30% of each cycle at its ports and leaves 70% to the top: its
inputs and outputs have maximum delays of 777.7 ps in the functional mode and
7,000 ps in shift, counted from the mean arrival of the lane's own clock.

7. Drivers and loads
====================

Every input of both levels is driven by the kit's ``BUFx4_ASAP7_75t_L``
(pin Y) in both modes. The output loads are below, by mode, as the
constraints set them and as sign-off's ``[[timing.port]]`` entries give them.

=====  ===========  ========================  ================  ====================
Level  Mode         Outputs                   SDC ``set_load``  Sign-off ``load_ff``
=====  ===========  ========================  ================  ====================
Top    func         ``fill0_*``, ``fill1_*``  3 fF              3.0 fF
       func         ``m_axi_*``, ``desc_*``,  5 fF              5.0 fF
                    ``apb_*``, ``irq``,
                    ``scan_out``
       shift        Every output              5 fF              5.0 fF
Lane   func, shift  Every output              5 fF              5.0 fF
=====  ===========  ========================  ================  ====================

The lane's timing views are written without the input driver and with both
the functional and the scan arcs, so that the top times the lane's pins with
its own drivers and loads in each mode.

8. Power
========

The block has one supply pin for each rail. Each is 27 vertical straps on
M9, 1.6 um wide and 25 um apart, running from y 2.151 um nearly to the
north edge (to 336.160 um for VDD and 335.889 um for VSS). The VDD straps are
centred at x 10.360 + 25k um and the VSS straps at x 7.160 + 25k um, for k
from 0 to 26. The SoC must meet every strap of both rails. Signals use M1 to
M7 over the whole die and the grid uses M8 and M9, so the SoC should route
no wire across the block.

The grid is made as below, from the top's and the lane's flow settings.

============  ========  =======  ===============================================
Layer         Width     Pitch    Where
============  ========  =======  ===============================================
M1, M2 rails  0.018 um  0.54 um  Standard-cell rows of the lane, the strips, the
                                 spine and the west column
M5 straps     0.12 um   5.4 um   The same
M6 straps     0.288 um  5.4 um   The same. In the lane they are its supply pins
M7 straps     0.544 um  10.8 um  Top, the whole die, meeting the lanes' M6 pins
M8 straps     1.6 um    12.5 um  Top, the whole die
M9 straps     1.6 um    25 um    Top, the whole die, the supply pins
============  ========  =======  ===============================================

Static IR drop is at most 3% per rail, shared as 1% in the lane and 2% at the
top. Sign-off reads each level with ideal supplies on its own pins: the lane
on its 24 M6 straps per rail, the top on its 27 M9 straps per rail. The drop
of the SoC's grid up to the M9 straps is not counted. The measured figures
are below. They are estimates, because the SRAMs' power is the budget of
2.0 mW for each 256x128 macro and 1.2 mW for each 256x64 macro, and not a
figure of their views.

=========================  =====  ================  ================  =================================
Figure                     Limit  VDD               VSS               Source
=========================  =====  ================  ================  =================================
Lane                       1%     0.414% (2.90 mV)  0.388% (2.72 mV)  Lane sign-off, run 017
Top                        2%     1.96% (13.7 mV)   1.97% (13.8 mV)   Top sign-off's IR analysis,
                                                                      run 017
Both levels added          3%     2.375%            2.354%            Project check ``ir_sum``, run 017
Power, workload run at TT  --     296.1 mW          --                Top sign-off's power check,
                                                                      run 017, each lane at its own
                                                                      43.50 mW
=========================  =====  ================  ================  =================================

9. Abstracts and timing models
==============================

The top reads the lane as the abstract ``dcmp_lane.lef`` and one timing view
per corner, built with the lane's layout of run 017. From release 1.5 on, the
timing views are written on the extract stage's parasitics, which price each
via cut as sign-off does, where those of releases 1.0 to 1.4 were written on
the router's own extraction and read hold up to 6.6 ps better than the lane's
layout (run 015, section 1). The abstract holds only the outline, the pins
and obstructions over the whole outline. It is 182.736 by 130.680 um. It holds
the 589 signal pins, all on the north edge on M5 as rectangles of 0.024 by
0.084 um, and the two supply pins, each 24 horizontal M6 straps of 0.288 um
from x 2.160 to 180.576 um. Its obstructions cover the whole outline on M1 to
M6 and on the four threshold-voltage layers, so the top routes over a lane on
M7 alone and meets its supply through M7 to M6 vias. The signal pins are
grouped by prefix along the edge as below, each pin given by its west edge.

===============  =====  ==============================
Pins             Count  Span in x (um)
===============  =====  ==============================
``pg_*``         103    4.464 to 34.272
``st_*``         4      34.560 to 35.424
``rq_*``         38     35.712 to 46.512
``rst_n``        1      46.800
``rd_*``         260    47.088 to 125.088
``clk_core``     1      91.344, the middle of the edge
``ln_*``         171    125.376 to 175.056
``cfg_gate_en``  1      175.344
``scan_*``       10     175.632 to 178.272
===============  =====  ==============================

The top's sign-off timed the lane by its timing views and not flat, so the
top's own slack figures rest on the abstract and are estimates. The
project's flat timing reads both levels' netlists and parasitics together.

Chip integration reads the top as the abstract ``dcmp_top.lef`` and one timing
model per corner, written from the routed top of run 017. The abstract is
676.080 by 338.040 um. It holds the 1,144 signal pins of section 3 and the two
supply pins, each 27 vertical M9 straps of 1.600 um at a pitch of 25 um (VDD
from x 9.560 um, VSS from x 6.360 um). Its obstructions cover the whole outline
on M1 to M9 and on the four threshold-voltage layers, so no chip wire crosses
the block, and the chip's bumps meet the straps on M9.

Each model was written on the top's final extraction and the lane's
timing view of the same corner, in a session that loaded that corner
alone, because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses. The constraints of the functional
mode were read without port drivers, which a model adds to every arc, and
without the case analysis on ``scan_en`` and ``scan_mode`` and the false
path to ``scan_out``, so that each model holds the arcs of both modes.
Chip integration holds the scan pins for each mode itself. The insertion
delays that the models give from each clock pin to its flip-flops, at the
smallest input transition, are below.

======  ==============================  ==========================
Corner  ``clk_core`` earliest, latest   ``pclk`` earliest, latest
======  ==============================  ==========================
SS      427.5 ps, 507.0 ps              37.2 ps, 41.1 ps
TT      343.3 ps, 405.2 ps              29.6 ps, 32.8 ps
FF      299.4 ps, 351.9 ps              25.8 ps, 28.7 ps
======  ==============================  ==========================

The models rest on the lane's timing views, and through them on the SRAMs'
typical-only views, so every figure that they give is an estimate.

The models hold no derate, so chip timing applies ``grade.tcl`` to them as to
every other cell. The project's model check (verification plan, section 5)
compares each model with its level's netlist and parasitics read flat, in both
modes, without drivers, with the level's own drivers and at the transition
limits, port by port and input to output pair by pair. Against its limit of 1
ps, which is the rounding of the tables, it finds the models better than the
layout in three ways, which chip timing must allow for (run 015, section 5, and
run 017, section 5).

* Setup at FF reads up to 3.0 ps better through the lane's models and
  7.9 ps through the top's, at their outputs. The grade's late derate of
  clock cells at FF (1.0815) falls on the model's arcs, which hold the
  launch clock's insertion delay, as the data cells' derate (1.05).
  Sign-off reads more than 170 ps of setup slack at FF at both levels.
* Twelve of the top's descriptor inputs (``desc_*``, worst ``desc_dst[38]``
  at SS and ``desc_src[17]`` at FF) read hold up to 2.0 ps better at SS and
  1.9 ps at FF, and setup up to 1.4 ps better at the transition limit, once
  their input transition grows. Chip timing should keep 2 ps of margin at
  those inputs.
* The block's constraints bound ``rst_core_n`` and ``presetn`` to 1,111 ps
  from the pin without the clock's latency, which a model holds inside its
  arcs. Read through the top's model, that bound is 351.9 ps too easy at
  ``rst_core_n`` and 273.8 ps at ``presetn`` at SS. Chip timing must time
  the reset pins by the model's recovery arcs against the clock pin, or
  bound them with the clock's latency counted.

The top's models also hold combinational arcs from ``rst_core_n`` to
``desc_ready``, ``fill0_valid``, ``fill1_valid``, ``m_axi_arvalid`` and
``m_axi_rready``, and from ``presetn`` to ``apb_pready``, each with
``scan_mode`` as a related pin too. These outputs are closed by the
synchronized reset from its first edge (section 5), and the arcs pass through
the scan bypass of the reset synchronizers: with ``scan_mode`` high a
synchronizer's output follows its reset pin, and with ``scan_mode`` low it
comes from the synchronizer's second flip-flop. The functional mode holds
``scan_mode`` low and the shift mode holds both resets high, so neither mode
has these paths, and the block's sign-off times none of them. A model has no
logic function, so case analysis on ``scan_mode`` does not remove its arcs:
chip timing of either mode sets them false, and a test mode that pulses a reset
with ``scan_mode`` high times them as combinational paths. Read with the
functional mode's constraints as the models were written, without that case
analysis, where the reset pins' 1,111 ps bound meets the 5,000 ps budget of the
APB outputs, the arc from ``presetn`` to ``apb_pready`` reads -4.03 ns at SS,
through the model and flat alike. That is the missing case analysis and not a
fault (arcs read in release 1.7's models at SS, TT and FF, and slacks in the
project's model check, run 017).

10. Grade, derates and transition limits
========================================

The automotive long-life grade is applied by ``constraints/grade.tcl``,
which every SDC of both levels sources. Sign-off loads one corner at a time,
and the derates in force at each are below. A flow session that loads
several corners gets the larger derate of those corners on every cell, and
without a named corner it gets the slow and the fast grade together.

===================  ===========  =====  ==========  ==========  ==========
Derate               Applies to   Early  Late at SS  Late at TT  Late at FF
===================  ===========  =====  ==========  ==========  ==========
OCV                  Nets         0.95   1.05        1.05        1.05
OCV and setup aging  Data cells   0.95   1.1025      1.05        1.05
OCV and aging        Clock cells  0.95   1.1025      1.05        1.0815
Typical-only views   SRAM macros  0.90   1.155       1.10        1.10
===================  ===========  =====  ==========  ==========  ==========

The late derate of the clock cells at FF is the capture clock's 3% hold
aging on top of the OCV, and it also delays the launch clock in a setup
check, which only tightens. Maximum transition is 80 ps on every net and
50 ps on clock paths, in both modes and at both levels. Sign-off holds every
pin to the capacitance limit of its Liberty view, and neither Liberty nor the
constraints limit fanout.

The top's flow aims to keep a quarter of the data limit in hand. Its repairs
before routing and its last repair on the extracted routed layout repair every
data pin over 60 ps at SS, so that nets routed again and a rebuild stay under
80 ps (specification, section 6.4). The nets that the last repair routes again
are read only by the final extraction, so a pin on one of them can end over
60 ps. The lane's repairs hold the limit itself. In run 017 the worst data pin
read 62.7 ps at SS at the top, on a net that the last repair routed again, and
74.8 ps in the lane.

11. Measured figures and estimates
==================================

The timing figures of each level's sign-off in run 017 and of the
project's checks are below, the top's from its timing reports. Every figure
that times a path through an SRAM rests on the SRAMs' typical-only views
with their 10% derate, and every top-level sign-off figure rests on the
lane's timing views, so all of them are estimates.

============================  ========  ==============  ==================================
Figure                        Lane      Top             Source
============================  ========  ==============  ==================================
Setup, func at SS             +65.5 ps  +12.9 ps        Sign-off of each level, run 017
Hold, func at FF              +8.9 ps   +14.5 ps        Sign-off of each level, run 017
Hold, func at SS              +24.8 ps  +37.6 ps        Sign-off of each level, run 017
Setup at SS, flat             --        +23.1 ps        Project check ``flat_timing``,
                                                        run 017
Hold at FF, flat              --        +8.9 ps         Project check ``flat_timing``,
                                                        run 017
Worst data slew at SS (limit  74.8 ps   62.7 ps         Sign-off of each level, run 017
80 ps)
Cells, sign-off's size check  40,157    45,504          Sign-off of each level, run 017
============================  ========  ==============  ==================================

The top's worst setup path at SS starts at the input ``m_axi_arready``, with
its budget of 610 ps, and ends at the AXI read manager's count register
(``u_axi_read.north_count[0]``). Flat timing reads +23.1 ps at SS on the same
path, where the lane is read on its own layout and not on its model. The top's
worst data slew at SS is 62.7 ps at the input of a repair buffer in the spine
(``load_slew47259/A``), which the last repair on the extracted layout added and
routed. It stands 2.7 ps over that repair's aim of 60 ps and 17.3 ps under the
limit (specification, section 6.4). At FF the top's worst data slew is
51.1 ps. Release 1.6 read 60.0 ps at SS.

12. Open items
==============

The design is not signed off. The open items are those of ``signoff/pending``,
each with its figure, as below. The sign-off of run 017 read the first two, and
the project's model check of the same run the last. The figures of
``bench_cycles`` are the cycle ratios of the workload run in the sign-off of
run 017. ``make sim-misses``, under which that item stands, last ran in run
013.

::

    dcmp_lane:goals:bench_bytes_per_cycle_per_lane  1.642 bytes a cycle a lane against 4.0 (1.941 over the sum of page times, model 1.982): one literal a cycle bounds the set's 42% literals near 2.36 (run 002); attempts: the plan (1.625), the cycle-weighed parse (model 1.68 without it, 1.98 with it), six line credits and a token queue of eight in RTL (reviewed, TR-1 to TR-5; run 011), its token, literal and drain bubbles removed (reviewed, SD-1 to SD-4; run 013)
    dcmp_top:goals:bench_bytes_per_cycle_per_lane  1.642 bytes a cycle a lane against 4.0, the same bench and attempts as the lane's (runs 002, 008, 011 and 013)
    bench_cycles  make sim-misses, run cycles: 2 of 16 reference pages (rgba8-normal-bricks, rgba8-normal-weave) take 11.6% and 8.5% more cycles than the cycle model in the workload run of run 017 (11.7% and 8.6% in run 013), against 5%: their slower side changes from chunk to chunk, which the page-wide model leaves out (4.4% on bricks), and the 15 tokens that a lane holds do not carry the token side through (runs 013 and 017)
    model_timing  make check-models on the layouts of release 1.7 (run 017), against 1 ps: setup at FF reads up to 3.0 ps better through the lane's models (scan_out[2]) and 7.9 ps through the top's (fill1_data[119]), since the grade's clock aging derate at FF falls on a model's folded launch clock as the data derate; the top's descriptor inputs read hold up to 2.0 ps better at SS (desc_dst[38]) and 1.9 ps at FF (desc_src[17]) once their input transition grows; the reset pins' bound, which the constraints give without the clock's latency, reads 351.9 ps better at rst_core_n and 273.8 ps at presetn at SS, since a model holds that latency inside its arcs

The release run of version 1.7 (run 017) was ``make signoff THREADS=8
SIGNOFF_ARGS=--record RUN=017`` on a clean checkout of commit 6213f0a. The
lane's whole sign-off ended SIGNOFF OPEN, with 27 checks passed, open on its
goals alone: the throughput goal, 1.642 bytes a cycle a lane against 4.0, which
the pending list names. Its outline goal passes at 23,880 um2. Its mutants
left one survivor (29 of 30, 20 of 20), mutant 24, which only the
``stream_tail`` run reaches. Commit 3d166f1 adds the three new runs to the
lane's bench list. The lane's whole sign-off run again on that commit ended
with the same verdict and the same timing, slew, IR drop and size figures, and
caught every mutant (30 of 30, 20 of 20).

The top's whole sign-off ended SIGNOFF OPEN, with 27 checks passed, open on its
levels check, which stays open while the lane's verdict is open, and on the
throughput goal, which reads the same bench as the lane's. Its outline goal
passes at 228,542 um2, and its electrical check passes with the worst data slew
at 62.7 ps at SS.

Of the project's ten checks, nine passed: clock slew, clock layers, skew
through the hierarchy, flat timing, SLVT share (3.27% of the cells of both
levels), the IR sum, the floorplan check, the scan shift and the four-state
simulation. The model check failed as its pending row gives, at both levels, so
``make signoff`` failed (it printed ``FAILED: make checks``). Flat setup at SS
is +23.1 ps. Flat hold at FF is +8.9 ps in both modes, on a scan path inside
the line assembler of each lane, which the lane's own sign-off reads at the
same figure. The run does not include the bench's listed misses (``make
sim-misses``) or the project checks' runs on their planted faults. The sign-off
command's release mode ended SIGNOFF FAIL on the lane's throughput goal alone,
with 28 checks passed (run 017, section 6), and on the top's throughput goal
and levels check, with 28 checks passed (run 018, section 3).
Sign-off's DRC deck ran on 54 of the lane's 266 windows and on 463 of the top's
2,312, as it draws them.
