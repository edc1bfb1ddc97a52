.. ===========================================================================
.. 009-release-1.0.rst : drain fix, clock ECO and the release run
.. ===========================================================================

=================================================================
Run 009: drain fix, clock slew on sign-off's parasitics, release
=================================================================

This run mends the drain race that run 008's bench found, gives the top's
clock tree a repair on the extracted layout with a stated aim, and makes
the release run of version 1.0: ``make signoff`` from a clean checkout with
an empty build folder. Flow figures come from the flow's reports at eight
threads, sign-off figures from the release run.

1. Drain and last line
======================

Run 008's ``drain`` run failed at the step where a read error's drain ends
in the very cycle in which the page's last line leaves the lane. The fetch
decided the abort in that cycle, before the line assembler's ``page_end``
showed the line, and the abort reached the line assembler one cycle later,
with the page already ended. The page then sent its good last beat and a
status beat after it.

The line assembler now takes no abort while its ``page_end`` is high (the
cycle after a page's last line), and the fetch frees the page's slot with
status OK when the abort meets ``page_end`` (commit a418a16). A new page's
abort cannot arrive in that cycle, because the fetch starts no page before
the slot of the page ahead is free.

========================================  ==================================  ================================
Drain step (second beat after the error)  Before (cf2984e)                    After (a418a16)
========================================  ==================================  ================================
1 and 2 cycles                            BUS_ERROR                           BUS_ERROR
3 cycles (drain ends as the line leaves)  good last beat, then a status beat  status 0, no beat after the last
4 and 5 cycles                            status 0                            status 0
========================================  ==================================  ================================

``make sim`` passes all eleven runs, and the drain run joined the sign-off
lists of both levels. The lane's layout changed with its netlist, and its
whole sign-off on the new layout (in the release run below) passes every
check but the throughput goal.

2. Clock slew at the top
========================

With the lane of commit a418a16 the top's tree, built as before, read
53.7 ps at SS on the extraction of the routed layout, against the 50 ps
limit, where run 007's tree had read 46.5 ps. The tree stage judges its
nets on the placement's estimate, and the extraction read the longest tree
nets up to 11 ps slower than that estimate.

==================================  ==================  =================
Tree net at SS                      Placement estimate  Routed, extracted
==================================  ==================  =================
``clknet_9_2_0_clknet_trunk34109``  42.5 ps             53.7 ps
``clknet_4_1_0_clknet_trunk34109``  45.0 ps             53.1 ps
``clknet_3_0_0_clknet_trunk34109``  41.8 ps             51.0 ps
``clknet_2_1_0_clknet_trunk34109``  35.2 ps             44.9 ps
==================================  ==================  =================

Pricing the estimate's clock wires on another layer moved single nets by
up to 15% either way and ordered them differently from the extraction, so
the estimate was not tuned. A stage on the routed layout now reads the
extraction and buffers every clock net above the leaves over an aim of
44 ps at SS, with the strongest tree buffer halfway between the driver and
the middle of its loads. The changed nets are routed again, and the layout
is extracted once more before the ECO's repair of slew, load and hold,
which then sees the new latencies. The aim keeps 6 ps for the nets that
are routed again.

The buffers moved the mean clock arrival, to which the port budgets are
tied, and the AXI read inputs, which carry hold cells, lost 25.6 ps of
setup at SS. The ECO's setup repair reached +0.1 ps in its own reading and
the final extraction read -4.6 ps. Setup repair on the ECO now keeps 8 ps
in hand at the top, and hold is repaired once more after it.

======================================  =================  ===================  ===================
Top, flow's final extraction            Tree as built      Clock ECO            With setup margin
======================================  =================  ===================  ===================
Clock slew at SS, TT, FF                53.7, --, 50.2 ps  43.3, 40.9, 40.8 ps  43.3, 40.9, 40.8 ps
Setup WNS at SS                         +1.1 ps            -4.6 ps              +4.4 ps
Hold WNS at FF, SS                      +10.8, +43.2 ps    +6.6, +23.8 ps       +6.6, +23.9 ps
clk_core skew at SS                     24.0 ps            47.3 ps              47.3 ps
Skew through the hierarchy at SS        48.7 ps            66.9 ps              66.9 ps
Pins over the slew or load limit at SS  14                 10                   10
======================================  =================  ===================  ===================

The skew rose because the new buffers stand on some branches only. It
stays under the 100 ps limit through the hierarchy. The lane's layout is
unchanged by these stages (final DEF hash 933252a0), since its tree has no
aim and its ECO finds nothing to mend.

3. Release run
==============

The release run was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
clean checkout of commit c0a8431, with ``build/`` a link to an empty
folder. It started at 19:55 UTC. Both levels built from synthesis to GDS
in about 13 minutes, the lane's layout to the same DEF as the flow's build
(hash 933252a0) and the top's as well (hash e26da896). The lane's whole
sign-off took 37 minutes and the top's 90, and the project's checks
followed, for 2 hours and 42 minutes in all. ``make signoff`` then exited
with an error, since the flat timing check missed.

::

    SIGNOFF OPEN dcmp_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dcmp_top (not signed off): 26 passed; open: electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    fail slew/func/SS: 9 pins over; worst _40594_/A 0.1057 ns (at most 0.08), _40473_/A 0.09898 ns (at most 0.08)
    fail dcmp_lane: build/signoff/dcmp_lane/report.json says OPEN [open: listed at the block's level]
    fail bench_bytes_per_cycle_per_lane: 1.625 (at least 4)

The record check compared nothing, since the run wrote its figures to the
table of sign-off figures, which was committed after it. The project's
checks gave the lines below.

::

    clock_slew      SS func max slew      43.3 ps  (at most 50 ps)  pass  at clkbuf_5_4_0_clknet_trunk34109/A (tree); 0 of 12485 pins over
    clock_layers    dcmp_top on allowed layers   100.000 %   (must be 100 %)  pass
    skew_hierarchy  SS clk_core skew      72.2 ps  (at most 100 ps)  pass  66526 flip-flops
    flat_timing     SS func setup WNS     13.7 ps  (at least 0 ps)  pass
    flat_timing     FF func hold WNS      -3.3 ps  (at least 0 ps)  MISS  TNS -6.1 ps, 6 block instances read flat
    slvt_share      dcmp_top SLVT share   1.87 %   (at most 25 %)  pass
    ir_sum          VSS drop, levels added   2.299 %   (at most 3 %)  pass  0.365 (dcmp_lane) + 1.934 (dcmp_top)
    VIEWS PASS
    XPROP PASS dcmp_top: no control output unknown after reset

The figures of the README's targets table before this run, and the release
run's, are compared below. The README now takes the release run's figures.

=====================================  =============================  ===========================
Figure                                 README before (runs 007, 008)  Release run
=====================================  =============================  ===========================
Lane setup WNS at SS                   +62.0 ps                       +67.5 ps
Lane hold WNS at FF, SS                +8.7 ps, +24.2 ps              +9.1 ps, +26.3 ps
Top setup WNS at SS                    +4.6 ps                        +4.7 ps
Top hold WNS at FF, SS                 +16.5 ps, +43.2 ps             +6.6 ps, +23.9 ps
Top data slew at SS                    23 pins over, worst 105.5 ps   9 pins over, worst 105.7 ps
Skew inside the lane                   15.3 ps                        14.9 ps
Lane IR drop                           0.37%                          0.40%
Top IR drop                            passes                         1.93%
Lane cells, top cells                  39,062, 36,091                 38,963, 36,139
Coverage at the top (lines, branches)  run 008: passes                99.6%, 99.1%
Mutants at the top (all, control)      run 008: passes                26 of 30, 18 of 20
Top clock slew at SS                   46.5 ps                        43.3 ps
Skew through the hierarchy at SS       58.3 ps                        72.2 ps
Flat setup at SS, hold at FF           +16.0 ps, +8.7 ps              +13.7 ps, -3.3 ps
IR drop of both levels added           2.31%                          2.31%
SLVT share                             2.85%                          1.87%
=====================================  =============================  ===========================

Every figure changed with the lane's new netlist and the top's clock
ECO; the outlines and the bench's figures did not. The top's hold at FF
fell from +16.5 ps to +6.6 ps, because the clock ECO's buffers moved the
latencies that hold repair had balanced, and the ECO repairs hold only to
its margin.

The flat timing check reads hold at FF at -3.3 ps on two paths from AXI
read data inputs (``m_axi_rdata[24]`` and ``[145]``) to the read manager's
registers ``r_data_n``, where the top's own sign-off reads +6.6 ps at FF as
its worst. The input budgets count from the mean clock arrival, which the
flat reading puts at 400.6 ps at FF, over every flip-flop of both levels,
and the top's sign-off at 445.5 ps. The miss was not traced further, and it
stands open.

4. Release mode
===============

``signoff run signoff/dcmp_lane.toml --release`` ran after the top's
sign-off, in a folder of its own, while the project's checks ran, from 22:13 to 23:00 UTC. It ended as
below, the goal open in a normal run failing in release mode, and its record
check compared the figures with the table that the release run wrote.

::

    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_bytes_per_cycle_per_lane: 1.625 (at least 4)
    PASS  record       66 of 66 items passed, 0 s
    SIGNOFF FAIL dcmp_lane (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release mode was not run: the lane's ended at 23:00 UTC,
the top's takes about 90 minutes, and the session's runs had to end by
then. It stays to be run; with open items at the top, its outcome is not a
pass.
