.. ===========================================================================
.. 017-stream-tail-error-tail-release-1.7.rst : three RTL mends, release 1.7
.. ===========================================================================

=====================================================================
Run 017: stream tails, error tails and the APB reset, release 1.7
=====================================================================

This run mends three RTL faults of release 1.6 (commit 6f9fd18): a lane read
the unused rest of every segment of a chunk and held the page's end for it,
an error page found as its last chunk ended lost its last data beat, and
``presetn`` alone repeated an APB write that the core half had already
performed. Each has a bench run that fails on release 1.6 and passes after
the mend. The RTL change touches both levels, so both were run again from
synthesis, and the release run of version 1.7 made the whole sign-off of
both levels and the project's checks on the result. No ECO or metal-change
script was written for the update.

1. Stream tails
===============

A stream may state more bytes than its code description and coded bits
use, and the format leaves that rest unread. At a chunk's end the aligner
set its drop count to every word of the segment not yet loaded, and each of
the fetch unit's requesters walked its segment to the last burst whatever
the chunk's state, so the lane read the whole rest from memory. The next
chunk (``D_DROP``) and the page's end (``D_END``, its slot and
``st_done``) waited until the aligners had dropped all of it.

The mend (commit 34703b0) stops each requester on the chunk's segment in
the cycle of the chunk's end and passes the bursts that it had not asked
for to the aligner (``seg_cut``), so the aligner drops only the words
already in its buffer or already requested. It drops them while the next
segment starts, and loads the next segment's words only after them. A good
page's slot is freed once its last line has left the lane; read beats of its
dropped rest still outstanding then are counted apart, come first in their
stream, are dropped, and their read errors are ignored. The idle clock gate
now also waits for empty stream buffers.

The bench's ``stream_tail`` run holds a page of two chunks whose streams
state 3,000 bytes past their coded bits, and its twin without them, at read
latencies of 10, 100, 300 and 600 cycles, alone and with a page queued
behind on the same lane.

=================================  ==========================  ==========================
stream_tail                        Release 1.6                 Commit 34703b0
=================================  ==========================  ==========================
Bursts past a segment's used end   46 or 47 (281 a page)       At most 2
Bursts read after the last beat    136 at each latency         None
Counted after the last fill beat   715, 2,767, 7,412 and       62 to 70 cycles (first
(10, 100, 300, 600 cycles)         14,272 cycles               register read)
Page end behind its twin           659 to 14,819 cycles        21, 111, 311, 611 cycles
=================================  ==========================  ==========================

::

    BENCH ERROR ... page 1 (case errors/37, lane 1): 3 bursts read past the used end of its stream 1 segment at offset 128, more than the 2 of its buffer

The twin's counts are 63 to 69 cycles on both. With the rest, the page still
ends one read latency after its twin, because the next chunk's streams are
requested only once the chunk has ended. Every data byte is correct on both.

2. Error tails
==============

A page whose chunk lengths fall short of 65,536 ends with LEN_MISMATCH when
its last chunk is done. The fetch unit raised that abort in the cycle of
``chunk_done``, which means that the sequencer has issued the chunk's last
operation, not that the operation has left the copy pipeline, and the drain
before the abort waited only for outstanding read beats. The copy engine and
the line assembler drop every operation in flight at an abort, so a page
whose last match was still in the pipeline lost its last line, and the
status line then emptied the concentrator's pair register of the line
before it: 624 data beats of 625.

The drain now also waits for the copy pipeline to empty (``copy_idle``).
The abort can then no longer meet the page's last line, so the fetch unit's
case of an abort that met the page end and the line assembler's exception
for it were removed. The ``error_tail`` run sends 16 pages of one
20,000-byte chunk whose last match, at offset 48 and 512 to 1,008 bytes long,
ends on the end of beat 624, once with the fill ports ready and once with
them ready 30 cycles in 90. On release 1.6 it failed for 15 and 13 of the 16
pages; after the mend every page sends 625 beats, then its status beat.

::

    BENCH ERROR ... page 3 (case errors/39, lane 3) sent 624 data beats before its status beat, expected 625

The ``drain`` run had required both outcomes, good and BUS_ERROR, as the
drain's end was stepped across the cycle of the page's last line. That race
is gone, and on the mended RTL every step ended with BUS_ERROR ("the steps
gave 24 pages ended by BUS_ERROR and 0 good"). The run now takes the latest
error that ends the page with BUS_ERROR (8,879 cycles after its first read)
and the error a cycle later, each over 24 steps of the second beat, and
requires BUS_ERROR after the second beat at every step of the first and a
good page of 2,048 beats at every step of the second. On a copy of the RTL
without ``copy_idle`` in the drain it fails in 21 of 48 steps.

3. APB write under presetn
==========================

While ``presetn`` held the core half's acknowledge low, ``access =
request_sync && !ack_q`` performed an access again at every ``clk_core``
edge until the synchronized request fell, up to one ``pclk`` period and two
cycles. A page counted between two repeats of a write of ``PAGES_ERR`` was
cleared by the next, and a W1C of ``IRQ_STATUS`` cleared a bit set in
between. An access now also needs a registered copy of the handshake reset.
It is registered so that ``presetn``'s asynchronous assertion never reaches
the register file's write enables within a cycle. The sign-off crossing
entry for ``u_apb_regs.hold_*`` now states that qualifier; the entry for
``u_apb_regs.request_q*`` stands, since the request is still a level
through a two-flop synchronizer.

The ``apb_reset_write`` run writes ``PAGES_ERR`` or clears ``PAGE_ERROR``,
asserts ``presetn`` before ``apb_pready`` for four ``pclk`` cycles, and ends
a page of ``desc_len`` 0 3 to 20 cycles after the assertion. On release 1.6
16 of 36 trials lost the page, those with its status beat 2 to 9 cycles after
the assertion; after the mend none does.

::

    BENCH ERROR ... apb_reset_write: write of PAGES_ERR, status beat 2 cycles after presetn: PAGES_ERR 0 and IRQ_STATUS 00000002, expected 1 and 00000002

Sign-off runs at most twelve runs of a bench, so the three runs stand in its
list as one entry, ``+test=stream_tail+error_tail+apb_reset_write``. Every
run of ``make sim`` passes on commit 34703b0, and the lane, copy and top
unit benches pass.

4. Layouts
==========

Both levels were run again from synthesis at eight threads with the flow,
constraints, floorplans, grids and clock scripts of release 1.6, in about 4
minutes for the lane and 8 for the top. The lane's synthesis grew by 1,652
cells to 40,825 (61 flip-flops for the cut and the counts of dropped beats,
and their logic), and the top's fell by 576 to 46,439. The top's pins stand
on the frozen pin map, and the views check passed. The flow's figures at
the final extraction of the top are below. The lane's flow read +66.6 ps of
setup at SS and +8.5 ps of hold at FF before its last repair.

===============================  ===================  ===================
Flow figure                      Release 1.6          Release 1.7
===============================  ===================  ===================
Top setup WNS at SS              +16.8 ps             +12.8 ps
Top hold WNS at FF, SS           +16.4 ps, +43.1 ps   +8.1 ps, +30.4 ps
Top clk_core slew at SS, FF      42.6 ps, 36.5 ps     40.7 ps, 34.7 ps
Top clk_core skew at SS          15.0 ps              26.1 ps
Cells of the final layout        89,476               87,357
===============================  ===================  ===================

The top's worst setup path is again the one from ``m_axi_arready`` to the AXI
read manager's count register. Its worst hold path in the flow runs from the
concentrator's output register to a ``fill0_data`` port. Sign-off reads
every output's hold at FF at +40.6 ps or more (``apb_prdata[21]``), and its
worst hold at FF, +14.5 ps, into the concentrator from a lane. A trial build before the APB mend read
+7.6 ps of setup at the top, on ``fill0_ready`` into the concentrator's
output register, with the same flow: the top's margins move by some
picoseconds from one placement to the next.

5. Release run
==============

The release run was ``make signoff THREADS=8 SIGNOFF_ARGS=--record RUN=017``
on a clean checkout of commit 6213f0a in a folder beside the project's, with
``build/`` a link to an empty folder. It started at 17:23 UTC. Both levels
built from synthesis to GDS, and the hand-off views built and passed their
check, 28 files with the manifest naming run 017, commit 6213f0a and a clean
tree, at 17:32. The lane's whole sign-off ended at 18:02 and the top's at
19:26, and the project's checks ended at 19:58 UTC. Nine passed. The model
check failed at both levels, as on release 1.6, so ``make signoff`` failed.

::

    SIGNOFF OPEN dcmp_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS pass 0.065462 ns (at least 0), rd_data[237] to rd_data_q[237]$_DFF_P_/D
    hold/func/FF pass 0.008883 ns (at least 0), u_line_asm.ln_data[49]$_DFFE_PP_/QN to u_line_asm.ln_data[51]$_DFFE_PP_/SI
    slew/func/SS pass 0 pins over; worst load_slew18376/A 0.07484 ns (at most 0.08)
    all pass 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    SIGNOFF OPEN dcmp_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS pass 0.01292 ns (at least 0), m_axi_arready to u_axi_read.north_count[0]$_DFF_P_/D
    hold/func/FF pass 0.014527 ns (at least 0), u_lane0/ln_data[60] to u_concentrator.g_lane[0].line[4][101]$_DFFE_PP_/D
    slew/func/SS pass 0 pins over; worst load_slew47259/A 0.06267 ns (at most 0.08)
    drop/VSS pass 1.9656 % (at most 2), 13.8 mV at u_lane2 (582.552, 66.933)
    all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    fail bench_bytes_per_cycle_per_lane: 1.642 (at least 4)
    VIEWS PASS

The lane's draw left mutant 24 alive: bit 4 of the cut of a segment's
unrequested bursts stuck at 1 while the requester is on the chunk's segment.
Only a segment with unused bursts at its chunk's end reaches that value, and
only the stream_tail run builds one, which the lane's bench list (its design
description) did not hold. With ``+signoff_mutant=24`` on the sign-off's own
mutant bench the new entry fails, and commit 3d166f1 adds it to the lane's
list. A mutant run of the lane on that commit (``--only
lock,design,bench,coverage,mutants``) caught 30 of 30, and the lane's whole
sign-off ran again on it from 19:43 to 20:12 UTC, once the top's whole
sign-off had ended, beside the project's checks.

::

    SIGNOFF OPEN dcmp_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS pass 0.065462 ns (at least 0), rd_data[237] to rd_data_q[237]$_DFF_P_/D
    hold/func/FF pass 0.008883 ns (at least 0), u_line_asm.ln_data[49]$_DFFE_PP_/QN to u_line_asm.ln_data[51]$_DFFE_PP_/SI
    lines pass 99.135 % (at least 90), 1260 of 1271 covered
    branches pass 98.459 % (at least 90), 639 of 649 covered
    all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

Every figure of the lane's second run equals its first but those of the
bench and its coverage and mutants.

The top's draw left the five survivors of every release, renumbered by the
changed RTL: 5 (``ok_count`` not cleared by its reset), 11 (an abort taken
in the status state), 14 (a clock gate's test enable inverted), 110 (the
token capture on the cycle before a pop) and 111 (a wrong count for an
unused code length), which run 007 showed to be equivalent at the ports.
Mutant 11 now sits in the line assembler's abort without its ``page_end``
exception, and the reason stands: an abort pulse comes only from the drain,
and no other can come before the status line frees the slot.

The project's checks gave the lines below, shortened to each figure.

::

    clock_slew      SS func max slew                     39.9 ps  (at most 50 ps)  pass  (dcmp_lane)
    clock_slew      SS func max slew                     40.8 ps  (at most 50 ps)  pass  (dcmp_top)
    clock_slew      FF func max slew                     34.7 ps  (at most 50 ps)  pass  (dcmp_top)
    clock_layers    dcmp_top on allowed layers        100.000 %   (must be 100 %)  pass
    skew_hierarchy  SS clk_core skew                     39.9 ps  (at most 100 ps)  pass  69917 flip-flops
    skew_hierarchy  FF clk_core skew                     31.1 ps  (at most 100 ps)  pass  69917 flip-flops
    flat_timing     SS func setup WNS                    23.1 ps  (at least 0 ps)  pass  TNS 0.0 ps, 6 block instances read flat
    flat_timing     FF func hold WNS                      8.9 ps  (at least 0 ps)  pass  TNS 0.0 ps, 6 block instances read flat
    model_timing    FF setup model ahead                  3.0 ps  (at most 1 ps)  MISS  (dcmp_lane) most ahead at func limits OUT scan_out[2] (3.0)
    model_timing    SS setup model ahead                351.9 ps  (at most 1 ps)  MISS  (dcmp_top) most ahead at func limits IN rst_core_n (351.9)
    model_timing    SS hold model ahead                   2.0 ps  (at most 1 ps)  MISS  (dcmp_top) most ahead at shift written IN desc_dst[38] (2.0)
    model_timing    FF setup model ahead                266.7 ps  (at most 1 ps)  MISS  (dcmp_top) most ahead at func limits IN rst_core_n (266.7)
    model_timing    FF hold model ahead                   1.9 ps  (at most 1 ps)  MISS  (dcmp_top) most ahead at func driven IN desc_src[17] (1.9)
    slvt_share      dcmp_top SLVT share                  3.27 %   (at most 25 %)  pass
    ir_sum          VDD drop, levels added              2.375 %   (at most 3 %)  pass  0.414 (dcmp_lane) + 1.961 (dcmp_top)
    SCAN PASS dcmp_top: 8 chains shift exactly their lengths
    XPROP PASS dcmp_top: no control output unknown after reset

Against release 1.6 the figures moved as below.

=====================================  ===================  ===================
Figure                                 Release 1.6 (016)    Release 1.7 (017)
=====================================  ===================  ===================
Lane setup WNS at SS                   +65.5 ps             +65.5 ps
Lane hold WNS at FF, SS                +8.9 ps, +25.0 ps    +8.9 ps, +24.8 ps
Lane data slew at SS                   67.4 ps              74.8 ps
Top setup WNS at SS                    +16.8 ps             +12.9 ps
Top hold WNS at FF, SS                 +16.4 ps, +43.0 ps   +14.5 ps, +37.6 ps
Top data slew at SS, FF                60.0 ps, 54.1 ps     62.7 ps, 51.1 ps
Top clock slew at SS, FF               42.6 ps, 36.5 ps     40.8 ps, 34.7 ps
Skew through the hierarchy at SS, FF   32.0 ps, 26.3 ps     39.9 ps, 31.1 ps
Flat setup at SS, hold at FF           +27.1 ps, +8.9 ps    +23.1 ps, +8.9 ps
Lane IR drop, top IR drop              0.41%, 1.97%         0.41%, 1.97%
IR drop of both levels added           2.38%                2.38%
SLVT share                             2.11%                3.27%
Cells from synthesis, lane and top     39,173, 47,015       40,825, 46,439
Top power at TT                        296.7 mW             296.1 mW
Mutants at the top (all, control)      27 of 30, 18 of 20   27 of 30, 18 of 20
Lines and branches at the top          99.6%, 99.1%         99.4%, 98.8%
Project checks passed                  9 of 10              9 of 10
=====================================  ===================  ===================

The top's worst data pin reads 62.7 ps at SS, over the 60 ps that the last
repair aims at. That repair found 15 pins over the aim and hold at -4.8 ps,
and routed 643 nets again, and the final extraction reads the new routes. The
limit of 80 ps holds with 17.3 ps in hand. The lane's last repair aims at
the limit alone, and its worst pin rose from 67.4 ps to 74.8 ps with its
new layout.

CI (``.ci/run`` with an empty HOME and ``THREADS=4``) passed on commit 6213f0a
in 20 minutes (17:34 to 17:54 UTC), beside the release run.

6. Release mode and what was not run
====================================

``signoff run --release`` ran on the lane from 20:15 to 20:43 UTC, on a
checkout of commit 873c982 (the documents of this run on commit 3d166f1)
with the release run's build. It ended SIGNOFF FAIL on the throughput goal,
which is open in a normal run; its other 28 checks passed, the record check
included, which compared 84 figures with the table that the lane's second
run had written. CI passed on commit 873c982 in 19 minutes (20:14 to 20:34
UTC).

::

    FAIL  goals        1 of 2 items passed, 0 s
    PASS  record       84 of 84 items passed, 0 s
    SIGNOFF FAIL dcmp_lane (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release mode was not run on release 1.7, for want of time. The bench's listed misses
(``make sim-misses``) were not run in the release run; the cycles run's
ratios above come from the workload run of sign-off. No bench run ends a
chunk in the cycle in which a burst of the chunk's segment is granted, so
lines 600 and 601 of ``dcmp_fetch.sv`` (the cut less that burst) are not
covered; lines 598 and 599 (a segment not yet started) cannot be reached.
The three new runs ran at six lanes in sign-off, and at eight lanes only in
a scratch build of the bench.
