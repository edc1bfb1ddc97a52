.. ===========================================================================
.. 016-data-slew-margin-release-1.6.rst : data slew margin, release 1.6
.. ===========================================================================

====================================================
Run 016: data slew margin at the top, release 1.6
====================================================

This run rebuilds release 1.5 on a new machine, gives the top's last repair
on the extracted layout the same data slew margin as the placement's
repair, and makes the release run of version 1.6 with ``signoff run
--release`` on the top. Neither the RTL nor a floorplan, grid, clock
script or constraint changed, and the lane is unchanged.

1. Data slew after routing
==========================

Release 1.5's top read its worst data pin at 74.8 ps at SS in sign-off,
against the 80 ps limit, at ``load_slew35298/A``, a repair buffer on the
``scan_mode`` net in the spine (run 015). The flow's repair before routing
keeps a quarter of the limit in hand (``repair_slew_margin_pct`` of 25,
60 ps), but the last repair, on the extracted routed layout, started
design repair only where a pin passed the limit itself. On release 1.5's
layout no pin did, so the repair ran for hold alone and the 74.8 ps pin
stood.

Read on the same parasitics (the extract stage's, which price each via
cut as sign-off does), the flow and sign-off agree on that pin: 74.93 ps
in the flow against 74.81 ps in sign-off. The count of data pins over
each slew at SS, with case analysis removed as sign-off removes it, is
below: 23 pins stood between 60 ps and the limit.

========================  =====  =====  =====  =====  =====  =====
Pins over, at SS          80 ps  74 ps  70 ps  65 ps  60 ps  58 ps
========================  =====  =====  =====  =====  =====  =====
Release 1.5, ECO input    0      1      1      3      23     --
Release 1.5, final        0      1      1      3      23     --
Release 1.6, final        0      0      0      0      0      31
========================  =====  =====  =====  =====  =====  =====

Commit 6f9fd18 lets a level's settings give an aim for the last repair
(``eco_slew_aim_ps``): any data pin over it starts design repair, with the
level's slew margin. The top's aim is 60 ps, the same quarter of the limit
as before routing. The specification, section 6.4, states the margin: the
20 ps are for the nets that the repair routes again, which only the final
extraction reads, and for a rebuild. The lane gives no aim, and its
repair is unchanged.

A trial build at eight threads gave the figures below, and the release run
repeated its final layout, netlist and models byte for byte. The repair found the 23 pins, added 21 cells and routed 63
nets again with no router violation. The worst data pin of the final
extraction reads 60.0 ps at SS in the flow.

===============================  ===================  ===================
Flow figure, top                 Release 1.5          Release 1.6
===============================  ===================  ===================
Worst data slew at SS            74.9 ps              60.0 ps
Setup WNS at SS                  +18.0 ps             +16.8 ps
Hold WNS at FF, SS               +16.4 ps, +43.1 ps   +16.4 ps, +43.1 ps
clk_core slew at SS, FF          42.6 ps, 36.5 ps     42.6 ps, 36.5 ps
clk_core skew at SS              15.0 ps              15.0 ps
Cells of the final layout        89,455               89,476
===============================  ===================  ===================

2. Release 1.5 rebuilt
======================

The machine that held release 1.5's build was replaced after its release
run, and the release mode that had started on it was lost with the build
(run 015, section 6). A clean checkout of commit d646376 was rebuilt on the
new machine at eight threads, from synthesis to the hand-off views, in 10
minutes; the views check passed. The lane's whole sign-off on it, in a
scratch folder where the sign-off command found no lock to compare
(``lock`` not applicable), gave run 015's figures to the last
digit: setup +65.5 ps at SS (0.065534 ns), hold +8.9 ps at FF (0.008851
ns), 7,867.9 um2 of cells, 43.547 mW, SIGNOFF OPEN on the throughput goal
alone with 27 checks passed. The top's flow gave run 015's flow figures
(section 3 of that record) and 89,455 cells. Its sign-off was not run
again, and release mode moved to release 1.6 (section 4).

The lane's routed layout, netlist, abstract and models of release 1.6 are
those of this rebuild byte for byte, and its GDS and extraction differ only
in their date records. The top's placement is that of release 1.5 byte for
byte, so the layout picture is unchanged.

3. Release run
==============

The release run was ``make signoff THREADS=8 SIGNOFF_ARGS=--record RUN=016`` on
a clean checkout of commit 6f9fd18 in a folder beside the project's, with
``build/`` a link to an empty folder. It started at 03:47 UTC. Both levels
built from synthesis to GDS, and the hand-off views built and passed their
check, 28 files with the manifest naming run 016, commit 6f9fd18 and a clean
tree, at 03:57. The lane's whole sign-off ended at 04:40 and the top's at 06:39
(119 minutes), and the project's checks ended at 07:21 UTC, while the top's
release mode ran beside them (section 4). The lane's routed layout, netlist,
abstract and models are those of release 1.5 (section 2), and its sign-off gave
release 1.5's figures to the last digit.

::

    SIGNOFF OPEN dcmp_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS pass 0.065534 ns (at least 0), pg_dst[34] to pg_dst_q[34]$_DFF_P_/D
    hold/func/FF pass 0.008851 ns (at least 0), u_fetch.g_buffer[1].beat_data[3][130]$_DFFE_PP_/QN to u_fetch.g_buffer[1].beat_data[3][2]$_DFFE_PP_/SI
    slew/func/SS pass 0 pins over; worst rebuffer356/A 0.06735 ns (at most 0.08)
    SIGNOFF OPEN dcmp_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS pass 0.01676 ns (at least 0), m_axi_arready to u_axi_read.north_count[0]$_DFF_P_/D
    hold/func/FF pass 0.016435 ns (at least 0), u_axi_read.r_data_n[80]$_DFF_P_/QN to u_axi_read.r_data_n[29]$_DFF_P_/SI
    slew/func/SS pass 0 pins over; worst _056037_/A 0.05995 ns (at most 0.08)
    slew/func/FF pass 0 pins over; worst rebuffer30275/A 0.05409 ns (at most 0.08)
    drop/VSS pass 1.9679 % (at most 2), 13.8 mV at u_lane2 (582.552, 66.933)
    all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    fail bench_bytes_per_cycle_per_lane: 1.642 (at least 4)
    VIEWS PASS


The project's checks gave the lines below. Nine passed. The model check failed
at both levels with the figures of its pending row, which equal those of
release 1.5 on its release run's build (run 015, section 5): the lane's models
read setup at FF up to 3.2 ps better than flat (``scan_out[3]``), the top's 7.9
ps (``fill0_data[19]``), ten descriptor inputs' hold up to 2.0 ps at SS and 1.7
ps at FF (``desc_len[11]``), and the reset pins' bound 389.2 ps at ``presetn``.
``make signoff`` therefore printed ``FAILED: make checks`` and failed. The same
check's readings of the arc from ``presetn`` to ``apb_pready``, in the
functional constraints as the models were written, without case analysis on
``scan_mode``, are -4,066.6 ps through the model and -4,066.3 ps flat at SS:
the arc passes through the scan bypass of the APB reset synchronizer, which
neither sign-off mode opens, and the integration notes, section 9, now tell
chip timing to set it and the five arcs from ``rst_core_n`` false.

::

    clock_slew      SS func max slew                     42.6 ps  (at most 50 ps)  pass  at clkbuf_2_3_0_clknet_root32603/A (tree); 0 of 14257 pins over
    clock_slew      FF func max slew                     36.5 ps  (at most 50 ps)  pass  at clkbuf_2_3_0_clknet_root32603/A (tree); 0 of 14257 pins over
    clock_layers    dcmp_top on allowed layers        100.000 %   (must be 100 %)  pass  0 wires or vias off the allowed layers outside pin access
    skew_hierarchy  SS clk_core skew                     32.0 ps  (at most 100 ps)  pass  69550 flip-flops
    skew_hierarchy  FF clk_core skew                     26.3 ps  (at most 100 ps)  pass  69550 flip-flops
    flat_timing     SS func setup WNS                    27.1 ps  (at least 0 ps)  pass  TNS 0.0 ps, 6 block instances read flat
    flat_timing     FF func hold WNS                      8.9 ps  (at least 0 ps)  pass  TNS 0.0 ps, 6 block instances read flat
    model_timing    FF setup model ahead                  3.2 ps  (at most 1 ps)  MISS  (dcmp_lane) most ahead at func limits OUT scan_out[3] (3.2)
    model_timing    SS setup model ahead                389.2 ps  (at most 1 ps)  MISS  (dcmp_top) most ahead at func limits IN presetn (389.2)
    model_timing    SS hold model ahead                   2.0 ps  (at most 1 ps)  MISS  (dcmp_top) most ahead at shift written IN desc_len[11] (2.0)
    model_timing    FF setup model ahead                216.9 ps  (at most 1 ps)  MISS  (dcmp_top) most ahead at func limits IN rst_core_n (216.9)
    model_timing    FF hold model ahead                   1.7 ps  (at most 1 ps)  MISS  (dcmp_top) most ahead at shift written IN desc_len[11] (1.7)
    slvt_share      dcmp_top SLVT share                  2.11 %   (at most 25 %)  pass
    ir_sum          VSS drop, levels added              2.382 %   (at most 3 %)  pass  0.414 (dcmp_lane) + 1.968 (dcmp_top)
    SCAN PASS dcmp_top: 8 chains shift exactly their lengths
    XPROP PASS dcmp_top: no control output unknown after reset


The model check's lines above are shortened: each names its level in brackets
and keeps the first port that it gives. At FF the top's worst setup reading
outside the reset pins is 7.9 ps at ``fill0_data[19]``, which its line lists
among the 645 ports over the limit. Against release 1.5 the top's figures moved
as below; every other figure of the table of sign-off figures stayed, and the
records of ``--record`` changed for the top's cell area, power, setup and wire
length alone.

=====================================  ===================  ===================
Figure                                 Release 1.5 (015)    Release 1.6 (016)
=====================================  ===================  ===================
Top setup WNS at SS                    +16.7 ps             +16.8 ps
Top hold WNS at FF, SS                 +16.4 ps, +43.0 ps   +16.4 ps, +43.0 ps
Top data slew at SS, FF                74.8 ps, --          60.0 ps, 54.1 ps
Top clock slew at SS, FF               42.6 ps, 36.5 ps     42.6 ps, 36.5 ps
Skew through the hierarchy at SS, FF   32.0 ps, 26.3 ps     32.0 ps, 26.3 ps
Flat setup at SS, hold at FF           +27.1 ps, +8.9 ps    +27.1 ps, +8.9 ps
Top IR drop, both levels added         1.97%, 2.38%         1.97%, 2.38%
Top cell area                          12,342.1 um2         12,343.3 um2
Top power at TT                        296.7 mW             296.7 mW
Mutants at the top (all, control)      27 of 30, 18 of 20   27 of 30, 18 of 20
Project checks passed                  10 of 10 (first      9 of 10 (stricter
                                       model check)         model check)
=====================================  ===================  ===================


CI (``.ci/run`` with an empty HOME and ``THREADS=4``) passed on commit 6f9fd18
in 22 minutes (03:29 to 03:51 UTC), before the release run.

4. Release mode
===============

``signoff run --release`` ran on the top from 06:39 to 08:25 UTC, in a folder
of its own, once the top's whole sign-off of the release run had ended and
beside the project's checks. It ended SIGNOFF FAIL on the throughput goal,
which is open in a normal run, and on its levels check, which reads the lane's
verdict of the release run (open); its other 28 checks passed, the record check
included, which compared 67 figures with the table that the release run had
just written.

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dcmp_lane: build/signoff/dcmp_lane/report.json says OPEN [open: listed at the block's level]
    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_bytes_per_cycle_per_lane: 1.642 (at least 4)
    PASS  record       67 of 67 items passed, 0 s
    SIGNOFF FAIL dcmp_top (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

The lane's release mode was not run on release 1.6, for want of time after the
top's. Its files are those of release 1.5 byte for byte (section 2) and hold
the layout of release 1.4, whose lane release mode ended SIGNOFF FAIL on the
throughput goal alone (run 014, section 5).

5. Not run
==========

The release run does not include the bench's listed misses (``make
sim-misses``), whose figures stand from run 013 on the same RTL and bench, or
the project checks' runs on their planted faults, none of whose scripts
changed. The top's sign-off on the rebuild of release 1.5 was not run. The
lane's release mode on release 1.6 was not run (section 4). No chip-level
timing read the models. Models for each mode, a reset bound that counts the
clock's latency, the top's IR drop (1.97% against its 2% share) and its setup
margin (+16.8 ps) were not worked on. The SRAMs' clock lead on the lane's
flip-flops (68.1 ps at SS) and the later arrival of the top's west clock
branches were not traced. The lane's data slew (67.4 ps at SS) keeps the repair
against the limit alone, as the specification, section 6.4, says.
