.. ===========================================================================
.. 012-clock-taps-release-1.2.rst : clock taps and release 1.2
.. ===========================================================================

=========================================================
Run 012: the top's clock taps and the release run 1.2
=========================================================

This run draws the top's clock tree above the leaves by script from the
floorplan, adds the bench check that catches the lane's last surviving
mutant, traces the thin flat hold margin of release 1.1, and makes the
release run of version 1.2: ``make signoff`` from a clean checkout with an
empty build folder. Flow figures come from the flow's reports, sign-off
figures from the release run.

1. Clock tree above the leaves
==============================

Up to release 1.1 the top's tree was the tree builder's, built on the last
net of a trunk from ``clk_core`` to the middle of the die, eleven levels of
buffers deep, and mended on the extracted layout by the clock ECO. It met
the 50 ps clock slew limit with 7.8 ps in hand (run 011), but nothing in its
structure held that margin from one rebuild to the next. The tree above the
leaves is now drawn by script from the floorplan (specification, section
6.4). A trunk runs along the spine to the centre of a binary tree of
branches, which ends in four taps at fixed places found by query: one under
each column of lanes at the lanes' clock pins and one a lane pitch west of
the first column for the west column's registers. Every tap lies the same
length of wire and the same number of buffers from the centre. The tree
builder works only below the taps, on the registers of each tap's part of
the die. Once the trees stand, each tap gets buffers ahead of its tree,
each measured as it is added, and slower cells in them, until its registers
reach the later of the latest tap's mean arrival at SS and the middle of
the lanes' flip-flops.

Each try below was a whole rebuild of the top from the same lane, judged on
the flow's figures: the tree stage on the placement's estimate, the clock
ECO's reading of the routed extraction, and the final report on the last
extraction with one corner a session. No sign-off ran on the tries. The
hierarchy skew is the flow's figure, over the top's flip-flops and each
lane's clock pin with the lane's own tree delay from its timing view. All
figures are in ps.

====  ====================================================  ===========  =========  ==========  ============  ==========  ===========  ==========
Try   Change                                                Tree stage   ECO nets   Setup SS    Hold SS/FF    Slew SS/FF  Skew SS      Hier SS/FF
                                                            hier SS/FF   over 44
====  ====================================================  ===========  =========  ==========  ============  ==========  ===========  ==========
Base  Release 1.1: tree builder from the trunk's end        9.6/11.8     3          +15.3       +37.7/+13.9   42.2/33.6   41.0         41.0/34.2
T1    Branches to four taps, the west one mid-column        11.3/12.0    2          +14.3       +35.5/+11.9   39.2/33.0   39.0         43.8/34.2
T2    West tap a lane pitch west, so the taps are even      9.9/12.2     0          +10.4       +42.6/+16.2   43.3/37.1   25.7         29.9/24.0
T3    West-column sinks on the west tap, trunk 18 um north  13.0/12.7    0          +9.4        +42.3/+16.4   42.5/38.8   11.2         15.2/11.7
T5    Trunk cut into five spans with its step               10.4/12.4    0          +11.7       +41.1/+15.8   42.6/34.5   13.6         16.6/14.7
T6    Step of 10.8 um, aim at the lanes' middle too         10.7/8.1     1          +13.3       +42.5/+15.8   36.9/31.9   32.3         32.3/21.0
T7    BUFx3 and BUFx2 among the trim cells                  9.3/8.2      1          +33.0       +42.6/+14.6   37.2/33.9   30.9         30.9/20.7
T8    Step of 5.4 um, root off its tap buffer               9.1/13.7     1          +10.9       +40.6/+12.3   43.4/32.2   29.9         31.7/22.6
====  ====================================================  ===========  =========  ==========  ============  ==========  ===========  ==========

T4 rebuilt T3 unchanged. T7 was kept, and three more rebuilds of its code
with final comments gave byte-identical figures. Against the base it gains
17.7 ps of setup at SS, 5.0 ps of clock slew at SS and 10 ps of skew, for
0.3 ps more clock slew at FF (33.9 ps, on the trunk's last net of 84 um)
and one more short trunk net, the west tap's, joined on M2 between abutting
pins, which the clock layer check counts as pin access. The final layout has
87,539 cells against 87,599.

With the scripted trees the top's registers stood within 9 ps at SS on
the placement's estimate. Most of the final skew comes from the buffer that
the clock ECO adds to a net of the tree builder below a tap, a net that
feeds 3 to 10 buffers over about 80 um of the spine's edge, which the
estimate reads at 11 to 19 ps and the extraction at 42 to 49 ps. The west
branches arrive 5 to 6 ps after the east ones on the extraction, though
the branches are symmetric; the cause was not traced. The tries' spread of
several ps from the tree builder's own trees is of the same size as some
differences in the table, so single differences of that size are not
read as gains.

2. Mutant 98
============

The lane's one surviving mutant of release 1.1 (control draw, number 98)
holds ``source_line == oldest_prev`` at 1 in the copy engine's mark of the
oldest queued line. Every match piece whose source spans two lines then
marks that line, which is then not written while such a piece stands in
the source stage, and the hold rules stop the piece whenever the queue
fills. No byte at the ports changes; only cycles are lost. The lanes run
now builds two pages of whole-line matches that differ only in their
offset (64 and 72), decodes each alone on every lane, and fails unless both
take the same cycles (verification document, section 2). The specification,
section 2.6, now states the rule that this holds. On a copy of the RTL with
the mutation the run fails:

::

    BENCH ERROR 99023430 cycle 89130: lanes: line copies: lane 0 takes 13179 cycles for pieces from two source lines against 7062 from one

On the RTL every lane takes 7,062 cycles for both pages. The lane's mutant
check alone (``--only mutants``) then caught 30 of 30 and 20 of 20, mutant
98 by the lanes run. The check is relative: a fault that slows both pages
alike goes unseen. The pages show a weakness besides. Each takes 7,062
cycles against the cycle model's 4,792 (47% more), because six line credits
do not cover the round trip through the concentrator when one lane copies
whole lines alone, at about 0.66 lines a cycle.

3. Flat hold at FF
==================

Release 1.1's flat timing read hold at FF at +0.3 ps, where the top's own
sign-off read +14.0 ps. The paths were traced on the release's build with
a session of the project's own that reads both netlists and their
parasitics as the flat timing check does. The worst path runs from
``fill1_ready`` through its port buffer and three hold buffers to
``u_concentrator.g_port[1].out_beat[289]``. Its input budget counts from a
reference register whose clock arrival is nearest the mean over every
flip-flop. Flat, that is ``u_concentrator.g_lane[5].line[3][167]``, at
304.9 ps early and 357.2 ps late at FF. The top's own sign-off, which sees
the lanes through their timing views, takes
``u_axi_read.g_column[2].beat_data[27]``, at 317.2 and 370.0 ps. The
lanes' 56,142 flip-flops arrive on average about 15 ps before the top's
own at FF, since the lanes' clock pins were placed by their slow-corner
tree delay, so the flat mean, and every input budget with it, stands 12.6
ps earlier than at the top. The capture registers of the fill port's strip
also arrive 25 ps after that mean. The margin is a consequence of
counting budgets from the mean over both levels, and no layout change was
made for it. The tap balance of section 1 aims at the lanes' flip-flops
too. In the release run (section 4) the lanes' means at FF stand 326.5 to
332.3 ps, against 336.2 ps for the top's 13,408 flip-flops, and flat hold at
FF reads +8.9 ps, on a path inside ``u_lane3`` (``g_aligner[2]``), the same
figure as the lane's own sign-off. No port path is among the worst five
any more.

4. Release run
==============

The release run was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
clean checkout of commit dc83b4f, with ``build/`` a link to an empty
folder. It started at 07:02 UTC. Both levels built from synthesis to GDS,
with the hand-off views, in 8 minutes. The lane's DEF is the same as release 1.1's (MD5
fd9c5760), and so is the top's placement; the top's final DEF is new (MD5
25b7216a), and its flow figures equal those of the try kept in section 1.
The hand-off views built and their check passed. The lane's whole sign-off
took 26 minutes and the top's 75, the project's checks followed in 22, all
nine passing, and ``make signoff`` ended at 09:13 UTC with exit status 0.

::

    SIGNOFF OPEN dcmp_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF OPEN dcmp_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    slew/func/SS pass 0 pins over; worst _053936_/A 0.06724 ns (at most 0.08)
    drop/VSS pass 1.9574 % (at most 2), 13.7 mV at u_lane2 (582.552, 66.933)
    fail dcmp_lane: build/signoff/dcmp_lane/report.json says OPEN [open: listed at the block's level]
    fail bench_bytes_per_cycle_per_lane: 1.637 (at least 4)

The project's checks gave the lines below.

::

    clock_slew      SS func max slew      42.7 ps  (at most 50 ps)  pass  at clkbuf_leaf_3_clk_core/A (tree); 0 of 10014 pins over
    clock_slew      SS func max slew      37.3 ps  (at most 50 ps)  pass  at axi_rst_n$_DFF_P_/CLK (register); 0 of 14325 pins over
    clock_slew      FF func max slew      33.9 ps  (at most 50 ps)  pass  at clk_trunk31498/A (tree); 0 of 14325 pins over
    clock_layers    dcmp_top on allowed layers   100.000 %   (must be 100 %)  pass  0 wires or vias off the allowed layers outside pin access
    skew_hierarchy  SS clk_core skew      45.6 ps  (at most 100 ps)  pass  69550 flip-flops
    skew_hierarchy  FF clk_core skew      30.8 ps  (at most 100 ps)  pass  69550 flip-flops
    flat_timing     SS func setup WNS     23.1 ps  (at least 0 ps)  pass  TNS 0.0 ps, 6 block instances read flat
    flat_timing     FF func hold WNS       8.9 ps  (at least 0 ps)  pass  TNS 0.0 ps, 6 block instances read flat
    slvt_share      dcmp_top SLVT share   1.83 %   (at most 25 %)  pass
    ir_sum          VSS drop, levels added   2.395 %   (at most 3 %)  pass  0.438 (dcmp_lane) + 1.957 (dcmp_top)
    SCAN PASS dcmp_top: 8 chains shift exactly their lengths
    XPROP PASS dcmp_top: no control output unknown after reset
    VIEWS PASS

The lane's figures are those of release 1.1, since its layout is the same,
and its draw of mutants now leaves no survivor. The top's figures against
release 1.1's are below; the README takes the release run's.

=====================================  ===================  ===================
Figure                                 Release 1.1 (011)    Release 1.2 (012)
=====================================  ===================  ===================
Top setup WNS at SS                    +27.1 ps             +35.4 ps
Top hold WNS at FF, SS                 +14.0 ps, +37.7 ps   +14.6 ps, +42.6 ps
Top data slew at SS                    77.3 ps              67.2 ps
Top clock slew at SS, FF               42.2 ps, 33.6 ps     37.3 ps, 33.9 ps
Top skew (sign-off)                    41.0 ps              31.0 ps
Skew through the hierarchy at SS, FF   50.3 ps, 42.8 ps     45.6 ps, 30.8 ps
Flat setup at SS, hold at FF           +16.7 ps, +0.3 ps    +23.1 ps, +8.9 ps
Top IR drop                            1.96%                1.96%
IR drop of both levels added           2.45%                2.45%
Top cells after layout                 87,599               87,539
Top power at TT                        295.4 mW             295.7 mW
SLVT share                             1.79%                1.83%
Mutants in the lane (all, control)     30 of 30, 19 of 20   30 of 30, 20 of 20
=====================================  ===================  ===================

Skew through the hierarchy reads 45.6 ps at SS, where the flow's own
figure for this tree was 30.9 ps. The top's flip-flops spread from 488.4 to
519.4 ps (mean 494.6 ps), and the lanes' means stand 8 to 16 ps ahead of
that, at 479.1 to 486.7 ps, since the flow aims each lane by the longest
clock path of the lane's timing view, which lies above the lane's mean.
The lanes of the westmost column (``u_lane0`` and ``u_lane3``) arrive
about 6 ps after the others, as the west branches did in the tries.
Neither was corrected in this run.

The top's worst clock pin at SS is now a register's clock pin below the
tree builder's leaves, and its worst at FF the trunk's last net. The top's
IR drop stays 1.96% against its 2% share, on the grid of release 1.1, with
its worst point in ``u_lane2``'s M7 connection.

5. Release mode
===============

``signoff run --release`` ran on the release's build after the release
run, each level in a folder of its own. The lane's ran from 09:18 to 09:48
UTC and ended SIGNOFF FAIL on the throughput goal alone, which is open in a
normal run; its other 28 checks passed, the record check included. The top's ran from 09:48 to 11:24 UTC and ended SIGNOFF FAIL, on the throughput goal and on its levels check, which reads the lane's release-mode verdict.

::

    SIGNOFF FAIL dcmp_lane (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL dcmp_top (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

6. Not run
==========

The project's checks were not run on the tries of section 1, which were
judged on the flow's own figures. The cause of the west branches' later
arrival on the extraction was not traced, nor the lanes' lead on the top's
flip-flops at SS.
