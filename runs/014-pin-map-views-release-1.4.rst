.. ===========================================================================
.. 014-pin-map-views-release-1.4.rst : frozen pin map, top views, release 1.4
.. ===========================================================================

=======================================================
Run 014: frozen top pin map, top views and release 1.4
=======================================================

This run freezes the top's pin map at the places of release 1.3, adds the
top's abstract and timing models to the hand-off views, traces why the
lane's equivalence check leaves five registers undecided, and makes the
release run of version 1.4: ``make signoff`` from a clean checkout with an
empty build folder. Neither the RTL nor a floorplan, grid or clock script
changed.

1. Pin map
==========

The top's pins were placed twice, by edge at the floorplan and again by the
scan stage beside their registers once the cells had a first placement.
Every new placement therefore moved them: release 1.3 moved 1,093 of the
1,144 signal pins along their edges against release 1.2. The map of release
1.3 is now frozen. ``make top-pin-map`` wrote it from the routed top of
commit 7a78b66 as one ``place_pin`` line for each signal pin, with its
layer, centre and size (``flow/dcmp_top/pin_map.tcl``, generated, with its
generator ``flow/dcmp_top/write_pin_map.tcl``), and the scan stage moves
every pin onto it after placing them by edge. A port that the map does not
hold stops the stage, and after the release commit (at commit bf5fe03) so
do a pin that the map gives twice and two pins at one place, which the
placer takes with a warning only. Each was planted in a copy of the map,
and the scan stage stopped as below. Rebuilt at commit bf5fe03, the routed
top is byte for byte that of the release run.

::

    Error: scan_stitch.tcl, 19 pin desc_dst[0] is not in the pin map /tmp/pmneg/c/pin_map.tcl
    Error: scan_stitch.tcl, 19 pin desc_dst[1] stands twice in the pin map /tmp/pmneg/b/pin_map.tcl
    Error: scan_stitch.tcl, 19 pins scan_in[6] and scan_in[7] share one place in the pin map /tmp/pmneg/a/pin_map.tcl

A first try placed the pins from the map at the floorplan already. The scan
stage's first placement leaves the pins out, but it still came out
different, and so did the chains and the repairs after it. The top's final
report at SS then read +10.6 ps of setup, on the path from the input
``m_axi_arready`` to ``u_axi_read.north_read_ptr`` through two hold buffers
of 168 ps at SS, and clock skew at SS rose from 13.6 to 25.6 ps. Moving the
pins onto the map only in the scan stage keeps the floorplan and the first
placement of release 1.3, and the routed top then equals release 1.3's:
the routed DEF differs only in the pins' status (FIXED for PLACED), and the
extraction only in its date line. The flow's figures of the three layouts
are below.

===============================  ===========  ===========  ===========
Flow figure, top                 Release 1.3  First try    Run 014
===============================  ===========  ===========  ===========
Setup WNS at SS                  +20.0 ps     +10.6 ps     +20.0 ps
Hold WNS at FF                   +16.6 ps     +13.6 ps     +16.6 ps
clk_core skew at SS              13.6 ps      25.6 ps      13.6 ps
Cells of the final layout        89,224       88,154       89,224
===============================  ===========  ===========  ===========

2. Top views
============

The hand-off now holds the top's LEF abstract and one Liberty model per
corner, which chip integration reads in place of the top's layout. They are
written by the scripts that write the lane's views, now shared by both
levels (``flow/common/abstract.tcl`` and ``flow/common/timing_model.tcl``):
the abstract from the routed top with every used layer closed over the
outline, and each model in a session that loads its corner alone, on the
final extraction and the lane's model of that corner. The functional
constraints are read with ``block_views`` set, which leaves out the port
drivers that a model would add to every arc, and, at the top, the case
analysis on the scan pins and the false path to ``scan_out``, so that each
model holds the arcs of both modes. The fast model's insertion delay of
``clk_core`` is 341.2 ps at its latest against 494.4 ps in the slow one, so
the fast model does not take the slow corner's delays.

The views check now also holds the top's abstract, its three models and
its netlist to one set of ports, and the abstract's signal pins to the
frozen map: by their centres at the release commit, and by layer and
rectangle from commit bf5fe03 on, which also fails on a map entry given
twice and on a shape that two pins of the abstract share. With
``scan_in[6]`` moved onto ``scan_in[7]`` in copies of both the abstract
and the map, the check reported only that fault:

::

    FAULT  dcmp_top.lef gives every signal pin a shape of its own (1 shapes are shared, for example [['scan_in[6]', 'scan_in[7]']])
    VIEWS FAIL (1 faults)

The check's negative run gained a third copy, in which one pin of the
top's abstract moves 0.864 um along the west edge. Run by ``make
views-negative`` on the views of a build made before the release run, the
check failed on each copy, and it did again at commit bf5fe03:

::

    PASS dcmp_lane_FF.spef emptied fails (check exit 1)
    PASS dcmp_lane.lef widened by one site fails (check exit 1)
        FAULT  dcmp_top.lef places its 1144 signal pins where flow/dcmp_top/pin_map.tcl puts them (1 are not, for example ['desc_dst[0]'])
    PASS pin desc_dst[0] of dcmp_top.lef moved by 0.864 um fails (check exit 1)
    NEGATIVE PASS

The models were not compared with the top's own timing, and no chip-level
timing read them.

3. The five undecided registers
===============================

Sign-off's comparison of the lane's netlist with its RTL leaves five
registers undecided and compares them over random cycles only:
``u_fetch.seg_over`` and four bits of the table builder's sums
(``total_low``). Synthesis also warns that six array reads can pass the end
of their arrays, where simulation gives X and the netlist any value. Each
read was checked in a scratch copy that was not kept: by k-induction on its
unit alone (depth 3, the clock gate taken as a plain clock, SRAM read data
free), with one planted fault for each unit that the proof caught, and by
assertions in every bench run, which never fired while a planted false
assertion did.

==========================================  ===========================  =============================
Read                                        Index past the end           Verdict
==========================================  ===========================  =============================
``seg_bursts_calc`` in ``dcmp_fetch.sv``    3, after the last segment    Reachable, value unused then
``seg_huge`` in ``dcmp_fetch.sv``           never                        Unreachable
``beat_data`` in ``dcmp_fetch.sv``          never (words 0 to 23)        Unreachable
``queue_data`` in ``dcmp_match_copy.sv``    never                        Unreachable
Literal queue in ``dcmp_token_seq.sv``      never                        Unreachable (two reads)
==========================================  ===========================  =============================

No read gives a functional fault. The first two, however, are what leaves
``seg_over`` undecided: the check searches unreachable states too, and the
X of those reads there makes its problem larger than its budget of 3,000
conflicts (ABC proves it in 8,211). With index 3 of both reads mapped in
the RTL to what the netlist already does, the check on release 1.3's
layout proved ``seg_over``, and with every other mapping it found
registers that differ. The ``total_low`` bits are arithmetic that is hard
for the solver: the netlist sums five 8-bit counts in a carry-save tree of
51 full adders that the RTL writes as a chain of four adders, with no
point to compare in between, and each bit took 30,558 to 48,026 conflicts,
every one proved unsatisfiable outside the check. Which of the four bits
stay undecided changed from run to run.

The RTL change that removes all six warnings adds no register and no gate
to the symbol loop or the copy path, and the bench's runs gave the same
figures with it. It changes the lane's synthesis, so it needs the lane and
top laid out and signed off again, and it was not taken into release 1.4.

4. Release run
==============

The release run was ``make signoff THREADS=8 SIGNOFF_ARGS=--record
RUN=014`` on a clean checkout of commit 5392fea, with ``build/`` a link to
an empty folder. It started at 18:25 UTC. Both levels built from synthesis
to GDS in 6 minutes, and the hand-off views built and passed their check,
28 files with the manifest naming run 014. The lane's whole sign-off took
24 minutes and the top's 76, the project's checks followed and all nine
passed, and ``make signoff`` ended at 20:36 UTC with exit status 0.

::

    SIGNOFF OPEN dcmp_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS pass 0.065534 ns (at least 0), pg_dst[34] to pg_dst_q[34]$_DFF_P_/D
    all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    SIGNOFF OPEN dcmp_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS pass 0.020241 ns (at least 0), fill0_ready to u_concentrator.g_port[0].out_beat[0]$_DFFE_PP_/D
    hold/func/FF pass 0.016612 ns (at least 0), u_concentrator.g_lane[0].line[4][88]$_DFFE_PP_/QN to u_concentrator.g_lane[0].line[5][88]$_DFFE_PP_/SI
    drop/VSS pass 1.9679 % (at most 2), 13.8 mV at u_lane2 (582.552, 66.933)
    fail bench_bytes_per_cycle_per_lane: 1.642 (at least 4)
    VIEWS PASS

The project's checks gave the lines below.

::

    clock_slew      SS func max slew                     38.5 ps  (at most 50 ps)  pass  at clkbuf_leaf_89__09998_/A (tree); 0 of 10014 pins over
    clock_slew      SS func max slew                     41.6 ps  (at most 50 ps)  pass  at clkbuf_leaf_93_clknet_root34826/A (tree); 0 of 14405 pins over
    clock_slew      FF func max slew                     34.9 ps  (at most 50 ps)  pass  at clk_trunk35032/A (tree); 0 of 14405 pins over
    clock_layers    dcmp_top on allowed layers        100.000 %   (must be 100 %)  pass  0 wires or vias off the allowed layers outside pin access
    skew_hierarchy  SS clk_core skew                     31.8 ps  (at most 100 ps)  pass  69550 flip-flops
    skew_hierarchy  FF clk_core skew                     22.4 ps  (at most 100 ps)  pass  69550 flip-flops
    flat_timing     SS func setup WNS                    29.1 ps  (at least 0 ps)  pass  TNS 0.0 ps, 6 block instances read flat
    flat_timing     FF func hold WNS                      8.9 ps  (at least 0 ps)  pass  TNS 0.0 ps, 6 block instances read flat
    slvt_share      dcmp_top SLVT share                  2.08 %   (at most 25 %)  pass
    ir_sum          VSS drop, levels added              2.382 %   (at most 3 %)  pass  0.414 (dcmp_lane) + 1.968 (dcmp_top)
    SCAN PASS dcmp_top: 8 chains shift exactly their lengths
    XPROP PASS dcmp_top: no control output unknown after reset

Every figure that both sign-off reports give equals that of run 013, and
so do the project's checks, so the figures of release 1.3 stand for
release 1.4 as below. The sign-off figures written with ``--record`` left
the table of sign-off figures unchanged.

=====================================  ===================  ===================
Figure                                 Release 1.3 (013)    Release 1.4 (014)
=====================================  ===================  ===================
Lane setup WNS at SS                   +65.5 ps             +65.5 ps
Lane hold WNS at FF, SS                +8.9 ps, +25.0 ps    +8.9 ps, +25.0 ps
Top setup WNS at SS                    +20.2 ps             +20.2 ps
Top hold WNS at FF, SS                 +16.6 ps, +41.5 ps   +16.6 ps, +41.5 ps
Data slew at SS, lane and top          67.4 ps, 64.8 ps     67.4 ps, 64.8 ps
Top clock slew at SS, FF               41.6 ps, 34.9 ps     41.6 ps, 34.9 ps
Skew through the hierarchy at SS, FF   31.8 ps, 22.4 ps     31.8 ps, 22.4 ps
Flat setup at SS, hold at FF           +29.1 ps, +8.9 ps    +29.1 ps, +8.9 ps
Lane IR drop, top IR drop              0.41%, 1.97%         0.41%, 1.97%
IR drop of both levels added           2.38%                2.38%
Cells from synthesis, lane and top     39,173, 46,651       39,173, 46,651
Top power at TT                        297.4 mW             297.4 mW
Mutants at the top (all, control)      27 of 30, 18 of 20   27 of 30, 18 of 20
Hand-off files                         24                   28
=====================================  ===================  ===================

CI (``.ci/run`` with an empty HOME and ``THREADS=4``) passed on commit
5392fea in 1,118 seconds, while the release run went on. It passed again
on commit 1e6c220, with the pin map checks of commit bf5fe03, in 1,142
seconds.

5. Release mode
===============

``signoff run --release`` ran on the lane after the release run, in a folder
of its own, from 20:36 to 20:57 UTC. It ended SIGNOFF FAIL on the throughput
goal alone, which is open in a normal run; its other 28 checks passed, the
record check included. The top's ran from 20:57 to 22:14 UTC and ended
SIGNOFF FAIL, on the throughput goal and on its levels check, which reads
the lane's release-mode verdict; its other 28 checks passed.

::

    SIGNOFF FAIL dcmp_lane (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL dcmp_top (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

6. Not run
==========

The top's timing models were not compared with the top's own timing, and
no chip-level timing read them. The first try of section 1 was judged on
the flow's own figures, and its layout was not kept. The range reads of
section 3 were checked in a scratch copy, and its proofs, assertions,
solver runs, synthesis runs and the trial of the RTL change were not kept.
The release run does not include the bench's listed misses (``make
sim-misses``) or the project checks' runs on their planted faults. The
SRAMs' clock lead on the lane's flip-flops (68.1 ps at SS) and the later
arrival of the top's west clock branches on the extraction (run 012) were
not traced.
