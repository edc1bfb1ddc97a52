.. ===========================================================================
.. 011-line-credits-release-1.1.rst : line credits and release 1.1
.. ===========================================================================

==========================================================
Run 011: line credits, token queue and the release run 1.1
==========================================================

This run makes the third attempt on the throughput goal in RTL, six line
credits between each lane and the concentrator and a token queue of eight,
lays both levels out with it on the floorplan of run 010, and makes the
release run of version 1.1: ``make signoff`` from a clean checkout with an
empty build folder. Flow figures come from the flow's reports, sign-off
figures from the release run.

1. Line credits and token queue
===============================

Run 008 split the lane's 34,126 cycles of loss over the reference set
against the cycle model: 59.6% waits for a line credit, with four credits
over a loop of about nine cycles, and 33.2% waits for a token. The
sequencer's token queue now holds eight decoded tokens, with a literal count
of 12 bits, since nine tokens can owe 2,349 literals. The line credits and
each lane's line queue in the concentrator follow ``LINE_CREDITS``, a
parameter of ``dcmp_top`` that the hardened lane holds as its own default
(commits 5bd1314 and 55e79b5). The specification, sections 2.5 to 2.9, and
the interface document give the rules. The review findings TR-1 to TR-5 and
the runs that cover them are in the design review, section 3.

The credit count was chosen from the cycles run and from synthesis of both
levels at four, six, eight and twelve credits, as below. Cycles are summed
over the 16 pages of the reference set. Four credits is release 1.0 with its
token queue of four.

=======  =========  ==========  ================  ===================  =========================
Credits  Top cells  Set cycles  Pages outside 5%  Cells a cycle saved  Bytes a cycle, page times
=======  =========  ==========  ================  ===================  =========================
4        36,139     563,213     9                 --                   1.862
6        46,316     544,271     6                 0.55                 1.927
8        53,971     540,566     2                 0.84                 1.940
12       67,701     537,065     2                 1.24                 1.952
=======  =========  ==========  ================  ===================  =========================

Sign-off's size check allows the top 48,000 cells, 1.5 times its planned
32,000, and counts 45,390 at six credits and 48,776 at seven, so six is the
most that passes. Each credit beyond six costs 3,400 to 4,100 top cells for
about 2,000 cycles or fewer. The token queue alone took the set from 563,213
to 556,184 cycles.

The bench's figure, the whole set over the span of the run, moves from
1.625 to 1.637 bytes a cycle a lane, because the busiest lane sets it. The
per-page cycles of the ``cycles`` run against the model are below.

===================  ====  =======  ==============  ==============
Page                 Lane  Model    4 credits       6 credits
===================  ====  =======  ==============  ==============
bc1-bricks           0     48,337   49,102 (1.016)  48,862 (1.011)
bc1-weave            1     49,630   50,808 (1.024)  50,373 (1.015)
bc1-atlas            2     35,984   38,065 (1.058)  37,080 (1.030)
bc7-bricks           3     45,099   46,259 (1.026)  45,821 (1.016)
bc7-weave            4     45,307   46,594 (1.028)  46,119 (1.018)
bc7-atlas            5     31,244   33,720 (1.079)  32,556 (1.042)
bc5-normal-bricks    0     55,060   55,990 (1.017)  55,526 (1.008)
bc5-normal-weave     1     55,934   56,756 (1.015)  56,365 (1.008)
rgba8-ui             2     18,739   21,429 (1.144)  19,890 (1.061)
rgba8-gradient       3     25,852   27,281 (1.055)  26,147 (1.011)
rgba8-noise          4     40,945   42,143 (1.029)  41,481 (1.013)
rgba8-normal-bricks  5     17,448   21,817 (1.250)  19,766 (1.133)
rgba8-normal-weave   5     17,196   20,255 (1.178)  18,884 (1.098)
mask-shapes          2     12,896   16,389 (1.271)  13,923 (1.080)
mask-soft            3     16,247   20,726 (1.276)  17,537 (1.079)
mask-dense           4     13,205   15,879 (1.202)  13,941 (1.056)
Set                        529,123  563,213         544,271
===================  ====  =======  ==============  ==============

The ``cycles`` run stays a listed miss, with 6 of 16 pages from 5.6% to
13.3% over the model. The two rgba8-normal pages of lane 5 lose about 5,200
cycles to token supply at every credit count, so they stay outside at
twelve credits too. The concentrator empties a lane at most one beat every
three cycles (pair load, grant, take), which bounds the credit loop; a
faster drain was not tried.

2. The three attempts
=====================

The throughput goal of 4.0 bytes a cycle a lane stays missed after the three
attempts below. One literal a cycle, which the architecture fixes, bounds
the reference set's 42.4% literals near 2.36 (run 002).

======================================  ==========================================================
Attempt                                 Result
======================================  ==========================================================
The plan (runs 001, 002)                Bench 1.625, 1.862 over the sum of page times
Parse weighing decode cycles            Model 1.98 over the sum of page times, 1.68 without it
Six line credits, token queue of eight  Bench 1.637, 1.927 over the sum of page times (this run)
======================================  ==========================================================

The parse's cycle weights are part of the reference set's figures. The
model's ``python3 -m model.parse_weights`` encodes every page again with
both weights at 0 and decodes both images. The set's figures both ways are
in the verification document, section 6.6: without the weights it decodes
at 1.68 bytes a cycle over the sum of page times against 1.98, and no page
meets 16,384 cycles.

3. Bench
========

The bench's author added checks in the RTL runs for the review findings.
The ``backpressure`` run finds every lane at a stalled port holding exactly
``LINE_CREDITS`` lines and its pair register (7), the ``errors`` run gained
two rounds of mid-page read errors so that five aborts find lines reserved
in the copy pipeline, and the free lines are checked at idle and at every
status line. The write-queue probe counts the case of TR-1 in 374 cycles of
the directed run. Each check failed on a planted fault in a copy of the
RTL, for example ``status line sent with 3 free lines, expected 5 with 1 of
the 6 credits at the concentrator`` with the reserved lines not returned at
an abort. ``make sim`` passes all eleven runs, and the three unit benches
pass with the credits taken from the design.

The bench's checks are in the release run's commit, so sign-off's bench
ran the ``errors`` run with its new rounds. The probes and checks bound to
the lanes' internal ports run only in the project's RTL runs (``make
sim``), since sign-off builds the bench without them.

4. Layout
=========

The first layout with the change, at four threads, met timing in the flow
at both levels, and a release run was started on it (commit 0cce6ae). Its
lane sign-off ended SIGNOFF FAIL on the outline goal:

::

    fail die_area_um2: 24042 (at most 23880)

The lane's floorplan derives its outline from the synthesized area at 56%,
and the deeper token queue and line assembler added 70 um2 of cells, so the
derived die passed the outline frozen at RTL freeze. The run was stopped
during the top's sign-off. The floorplan now caps the derived outline at
the goal, which gives back the frozen outline of 182.736 by 130.680 um at
56.4% utilization (commit c3d247b).

The top built on that lane read 50.9 ps of clock slew at SS, with one pin
over the limit. The clock ECO had put one buffer halfway to the middle of a
net's two loads, 97 um apart on either side of it, so the buffer still
drove both ends. A net whose loads spread over 40 um now gets a buffer for
each side, halfway from the driver to that side, as a net of four or more
loads already did. The same three nets were over the aim of 44 ps, and the
final extraction reads 42.2 ps.

The top's figures against run 010 are below, from the flow's final
extraction at eight threads.

==================================  ===========  ===========
Top, flow's final extraction        Run 010      Six credits
==================================  ===========  ===========
Cells                               74,427       87,599
Flip-flops                          11,431       13,471
Utilization of the free core        68.7%        69.4%
Setup WNS at SS                     +19.6 ps     +15.3 ps
Hold WNS at FF                      +14.6 ps     +13.9 ps
Pins over the slew or load limit    0            0
Clock slew at SS                    42.6 ps      42.2 ps
clk_core skew at SS                 23.5 ps      41.0 ps
Skew through the hierarchy at SS    28.2 ps      41.0 ps
==================================  ===========  ===========

The lane reads setup +54.8 ps at SS and hold +9.1 ps at FF, with 54,222
cells against 53,782. The concentrator's queues stand in the middle of the
spine, where the placement is densest. The floorplan prints its warning
that the spine of 72.36 um is under the 97.74 um that its busiest cut and
cells ask for, an estimate that counts the AXI read data twice (run 010),
and global and detailed routing ended without overflow or violations.

5. Release run
==============

The release run was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
clean checkout of commit c3d247b, with ``build/`` a link to an empty
folder. It started at 01:59 UTC. Both levels built from synthesis to GDS in
about 10 minutes, to the same DEFs as the flow's build (MD5 fd9c5760 for the
lane, f6688dff for the top). The lane's whole sign-off took 36 minutes and the top's 108, and
the project's checks followed, all nine passing; ``make signoff`` ended
at 04:58 UTC with exit status 0.

::

    SIGNOFF OPEN dcmp_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dcmp_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    slew/func/SS pass 0 pins over; worst load_slew34801/A 0.07727 ns (at most 0.08)
    fail dcmp_lane: build/signoff/dcmp_lane/report.json says OPEN
    fail bench_bytes_per_cycle_per_lane: 1.637 (at least 4)
    die_area_um2 pass 2.2854e+05 (at most 2.2855e+05)

The project's checks gave the lines below.

::

    clock_slew      SS func max slew      42.7 ps  (at most 50 ps)  pass  dcmp_lane, at clkbuf_leaf_3_clk_core/A (tree)
    clock_slew      SS func max slew      42.2 ps  (at most 50 ps)  pass  dcmp_top, at clkbuf_leaf_348_clknet_trunk31283/A (tree)
    clock_layers    dcmp_top on allowed layers   100.000 %   (must be 100 %)  pass
    skew_hierarchy  SS clk_core skew      50.3 ps  (at most 100 ps)  pass  69550 flip-flops
    flat_timing     SS func setup WNS     16.7 ps  (at least 0 ps)  pass
    flat_timing     FF func hold WNS       0.3 ps  (at least 0 ps)  pass  TNS 0.0 ps, 6 block instances read flat
    slvt_share      dcmp_top SLVT share   1.79 %   (at most 25 %)  pass
    ir_sum          VDD drop, levels added   2.450 %   (at most 3 %)  pass  0.497 (dcmp_lane) + 1.953 (dcmp_top)
    SCAN PASS dcmp_top: 8 chains shift exactly their lengths
    XPROP PASS dcmp_top: no control output unknown after reset
    VIEWS PASS

Two earlier release runs were stopped. The first, of commit 42f52cc with
the layout of run 010 and four line credits, was stopped during the top's
sign-off once the line credit change was laid out; its lane had ended
SIGNOFF OPEN on the throughput goal alone, with 27 checks passed. The
second, of commit 0cce6ae, was stopped on the lane's outline (section 4).

The top's IR drop reads 1.95% (VDD) and 1.96% (VSS), as release 1.0's did,
where run 010's sign-off checks run alone had read 0.62% and 0.57%. The
top's grid is the same in both layouts (7,504 against 7,505 vias from M7
to the lanes' M6 pins, 408 or 384 a lane on each rail, and the same M7 to
M9 vias), so the floorplan does not explain the lower figure. It was not
traced, and the whole run's figure stands.

The figures of the README's targets table before this run, and the release
run's, are compared below. The README now takes the release run's figures.

=====================================  ===============================  ===========================
Figure                                 README before (release 1.0)      Release run
=====================================  ===============================  ===========================
Lane setup WNS at SS                   +67.5 ps                         +57.8 ps
Lane hold WNS at FF, SS                +9.1 ps, +26.3 ps                +8.9 ps, +27.6 ps
Top setup WNS at SS                    +4.7 ps                          +27.1 ps
Top hold WNS at FF, SS                 +6.6 ps, +23.9 ps                +14.0 ps, +37.7 ps
Top data slew at SS                    9 pins over, worst 105.7 ps      0 pins over, worst 77.3 ps
Lane data slew at SS                   64.6 ps                          67.7 ps
Skew inside the lane                   14.9 ps                          13.6 ps
Lane IR drop                           0.40%                            0.50%
Top IR drop                            1.93%                            1.96%
Lane cells, top cells                  38,963, 36,139                   39,011, 46,224
Bench throughput                       1.625                            1.637
Coverage at the top (lines, branches)  99.6%, 99.1%                     99.6%, 99.1%
Mutants at the top (all, control)      26 of 30, 18 of 20               27 of 30, 18 of 20
Mutants in the lane (all, control)     30 of 30, 18 of 20               30 of 30, 19 of 20
Top clock slew at SS                   43.3 ps                          42.2 ps
Skew through the hierarchy at SS       72.2 ps                          50.3 ps
Flat setup at SS, hold at FF           +13.7 ps, -3.3 ps                +16.7 ps, +0.3 ps
IR drop of both levels added           2.31%                            2.45%
SLVT share                             1.87%                            1.79%
=====================================  ===============================  ===========================

The top's setup and hold are near what run 010's sign-off checks had read
on the same floorplan (+20.5 ps and +14.6 ps). The lane's setup fell by
9.7 ps with the denser outline. The top's worst data slew is 2.7 ps under
its limit at ``load_slew34801/A``, where run 010's layout read 62.0 ps at
worst; the net was not traced, so the margin that the specification asks
for at the flow's reading is not shown for it.

6. Release mode
===============

``signoff run --release`` ran on the release's build in a clean checkout of
commit c3d247b, each level in a folder of its own, after the release run
had ended: the lane from 04:32 to 05:00 UTC, and the top from 05:30 to
06:54 UTC. A first start of the top's, at 05:18 UTC, stopped in its
gate-level simulation when the disk filled, and was run again from the
start once space was freed. Each ended as below. The throughput goal, open
in a normal run, fails in release mode, and the top's levels check reads
the lane's release-mode report, which failed. Every other check passed,
and each record check compared its figures with the table of sign-off
figures that the release run wrote.

::

    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_bytes_per_cycle_per_lane: 1.637 (at least 4)
    PASS  record       66 of 66 items passed, 0 s
    SIGNOFF FAIL dcmp_lane (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  levels       0 of 1 items passed, 0 s
            fail dcmp_lane: .../signoff-release/dcmp_lane/report.json says FAIL
    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_bytes_per_cycle_per_lane: 1.637 (at least 4)
    PASS  record       67 of 67 items passed, 0 s
    SIGNOFF FAIL dcmp_top (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

7. Not run
==========

Flat hold at FF passes by 0.3 ps only, and its paths were not traced in
this run (run 012 traces them). The scripted clock tree above the leaves
is not built; the clock ECO keeps the top's clock slew under 44 ps at the
flow's reading instead.
