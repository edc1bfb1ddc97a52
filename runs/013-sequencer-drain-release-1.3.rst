.. ===========================================================================
.. 013-sequencer-drain-release-1.3.rst : sequencer and drain, release 1.3
.. ===========================================================================

=============================================================
Run 013: token sequencer, concentrator drain and release 1.3
=============================================================

This run splits the cycles that the lanes lose against the cycle model by
cause, removes the bubbles that cost no flip-flops to remove, and makes the
release run of version 1.3: ``make signoff`` from a clean checkout with an
empty build folder. Bench figures come from ``make sim`` and
``make sim-misses`` at seed 1, sign-off figures from the release run.

1. Where the cycles go
======================

A probe bound to each lane, outside the bench and not kept, put every cycle
of a page into one cause, and its page totals matched the bench's to within
2 cycles. On release 1.2 the ``cycles`` run found 6 of 16 pages more than 5%
over the model. Four of them are bound by the output side in the model, and
their loss (measured less predicted cycles) splits by why the copy engine
issued nothing in a cycle, as below.

===========  =====  ===========  ================  =============  ==========  ==============
Page         Loss   Credit wait  Write-queue hold  Literal queue  Token load  Token pipeline
                                                   empty          pending
===========  =====  ===========  ================  =============  ==========  ==============
rgba8-ui     1,151  819          271               14             20          18
mask-shapes  1,027  862          19                49             65          18
mask-soft    1,290  713          33                176            338         18
mask-dense   736    670          33                1              2           18
===========  =====  ===========  ================  =============  ==========  ==============

The credit waits come from two limits of about two lines in three cycles
that overlap. The concentrator loads a lane's pair register only in the
cycle after a take, so it drains a lane at one beat every three cycles, and
six credits cover a loop of eight to nine cycles from issue to the credit's
return. Runs of 16-byte pieces make a line a cycle and meet both.

The two rgba8-normal pages of lane 5 are bound by the token side, 363 and
1,666 cycles above the output side. The token decoder ran at one token
every two cycles throughout, and waited for its aligner for only 2 cycles a
page. All of their loss (2,318 and 1,688 cycles) is time in which the
decoder stood with its FIFO full: the output side is the slower one over
stretches of the page, and the 15 tokens that the decoder's FIFO, the
sequencer's pipeline and its queue hold are not enough to carry the token
side through them. Where tokens bind, each token also cost one or two idle
cycles to load, since its literals were popped only once it was queued.

2. The change
=============

Three changes remove these bubbles without adding a flip-flop (commit
c816ac5). The specification, sections 2.4, 2.5, 2.7 and 3, gives them.

* A credit returned by ``ln_credit`` counts as free in the cycle of its
  return, one cycle off the credit loop.
* A lane that loads its pair register while the next line, not a status
  line, is queued requests its port in that cycle, so the concentrator
  drains a lane at one beat every two cycles.
* The token FIFO takes an entry in a cycle in which its head is popped, a
  decoded token passes an empty token queue to become the current token,
  its literals are popped from the cycle in which it is decoded, and a
  literal that arrives at an empty literal queue is issued at once.

Each change was tried alone and with the others in the ``cycles`` run, as
below, together with token queues of 16 and 32 entries on top of all
three. The last two cost about 330 and 980 flip-flops a lane, and were run
only in the ``cycles`` run.

==========================  ==========  ================
Change                      Set cycles  Pages outside 5%
==========================  ==========  ================
Release 1.2                 544,271     6
Credit counted at return    542,974     5
Drain of two cycles         543,136     6
Both                        540,804     4
Token and literal bypass    543,614     6
All three (kept)            540,181     2
All three, queue of 16      539,070     2
All three, queue of 32      538,757     2
==========================  ==========  ================

All three together were kept. The pages that moved are below, with the
model's cycles and the ratio to them.

===================  =======  ==============  ==============
Page                 Model    Release 1.2     Release 1.3
===================  =======  ==============  ==============
rgba8-ui             18,739   19,890 (1.061)  19,424 (1.037)
rgba8-normal-bricks  17,448   19,766 (1.133)  19,485 (1.117)
rgba8-normal-weave   17,196   18,884 (1.098)  18,676 (1.086)
mask-shapes          12,896   13,923 (1.080)  13,496 (1.047)
mask-soft            16,247   17,537 (1.079)  16,998 (1.046)
mask-dense           13,205   13,941 (1.056)  13,656 (1.034)
Set                  529,123  544,271         540,181
===================  =======  ==============  ==============

The bench's figure moves from 1.637 to 1.642 bytes a cycle a lane, and the
set over the sum of page times from 1.927 to 1.941, against the model's
1.982. A whole-line copy page on a lane alone (``lanes`` run) takes 6,378
cycles, down from 7,062, against the model's 4,792: the credit loop, not the
drain, now bounds it. Every bench run, the three unit benches and the
lane's mutants (30 of 30, 20 of 20, ``signoff run --only
bench,coverage,mutants``) passed on the change. Synthesis counts 46,651
cells of the top's own, 427 more than release 1.2.

3. The pages that stay outside
==============================

The two rgba8-normal pages stay outside the tolerance, at 11.7% and 8.6%.
The model takes the slower side over the whole page, while on these pages
the slower side changes from chunk to chunk. On rgba8-normal-bricks the
first chunk is bound by its output (9,267 cycles against 8,528 on the token
side) and the second by its tokens (8,920 against 7,798), and the larger
side of each chunk adds up to 18,207 cycles, 4.4% over the page's
prediction before any cycle of the RTL's own. On rgba8-normal-weave the
chunks' larger sides add up to 0.1% over, and its loss comes from swings
inside a chunk.

An ideal queue model of the two sides, run outside the repository (two
cycles a token, one cycle a literal or piece, four cycles between the
sides, no credits and no holds), bounds what buffering can do. Even with a
thousand tokens held it puts rgba8-normal-bricks 4.5% over the model, and
the RTL adds 130 to 140 cycles of starts and builds and 130 to 370 cycles of
credit waits to that. With the 15 tokens that the lane holds, the model
gives 7.9% and 5.1%. No token queue that the lane's outline can hold brings
both pages inside, and the queues of 16 and 32 entries measured 9.2% and
6.3%, 8.6% and 5.6%. The ``cycles`` run stays a listed miss on these two
pages. The cycle model and the tolerance were not changed.

4. Review
=========

The change was reviewed by a reviewer who had no part in it and had only
the requirements, the specification and the change. The findings, SD-1 to
SD-4, are in the design review, section 4. Two are timing risks, measured
in synthesis, whose paths the release run judges: the concentrator's
request to its grant at the top, and the lane's count of literals owed.

5. Release run
==============

The release run was ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
clean checkout of commit 7a78b66, with ``build/`` a link to an empty
folder. It started at 12:44 UTC. Both levels built from synthesis to GDS in
7 minutes and the hand-off views built and passed their check. The lane's
whole sign-off took 27 minutes and the top's 80, the project's checks
followed in 24, all nine passing, and ``make signoff`` ended at 15:03 UTC
with exit status 0. The checkout's pending list was still release 1.2's,
so the reasons that both reports quote for the throughput goal give 1.637;
the list was brought to this run's figures afterwards.

::

    SIGNOFF OPEN dcmp_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF OPEN dcmp_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS pass 0.020241 ns (at least 0), fill0_ready to u_concentrator.g_port[0].out_beat[0]$_DFFE_PP_/D
    slew/func/SS pass 0 pins over; worst load_slew37652/A 0.06475 ns (at most 0.08)
    drop/VSS pass 1.9679 % (at most 2), 13.8 mV at u_lane2 (582.552, 66.933)
    fail bench_bytes_per_cycle_per_lane: 1.642 (at least 4)

The project's checks gave the lines below.

::

    clock_slew      SS func max slew      38.5 ps  (at most 50 ps)  pass  at clkbuf_leaf_89__09998_/A (tree); 0 of 10014 pins over
    clock_slew      SS func max slew      41.6 ps  (at most 50 ps)  pass  at clkbuf_leaf_93_clknet_root34826/A (tree); 0 of 14405 pins over
    clock_slew      FF func max slew      34.9 ps  (at most 50 ps)  pass  at clk_trunk35032/A (tree); 0 of 14405 pins over
    clock_layers    dcmp_top on allowed layers   100.000 %   (must be 100 %)  pass  0 wires or vias off the allowed layers outside pin access
    skew_hierarchy  SS clk_core skew      31.8 ps  (at most 100 ps)  pass  69550 flip-flops
    skew_hierarchy  FF clk_core skew      22.4 ps  (at most 100 ps)  pass  69550 flip-flops
    flat_timing     SS func setup WNS     29.1 ps  (at least 0 ps)  pass  TNS 0.0 ps, 6 block instances read flat
    flat_timing     FF func hold WNS       8.9 ps  (at least 0 ps)  pass  TNS 0.0 ps, 6 block instances read flat
    slvt_share      dcmp_top SLVT share   2.08 %   (at most 25 %)  pass
    ir_sum          VSS drop, levels added   2.382 %   (at most 3 %)  pass  0.414 (dcmp_lane) + 1.968 (dcmp_top)
    SCAN PASS dcmp_top: 8 chains shift exactly their lengths
    XPROP PASS dcmp_top: no control output unknown after reset
    VIEWS PASS

Both levels were laid out again from synthesis, on the same floorplans,
grids and clock scripts. The figures against release 1.2's are below; the
README takes the release run's.

=====================================  ===================  ===================
Figure                                 Release 1.2 (012)    Release 1.3 (013)
=====================================  ===================  ===================
Lane setup WNS at SS                   +57.8 ps             +65.5 ps
Lane hold WNS at FF, SS                +8.9 ps, +27.6 ps    +8.9 ps, +25.0 ps
Top setup WNS at SS                    +35.4 ps             +20.2 ps
Top hold WNS at FF, SS                 +14.6 ps, +42.6 ps   +16.6 ps, +41.5 ps
Data slew at SS, lane and top          67.7 ps, 67.2 ps     67.4 ps, 64.8 ps
Top clock slew at SS, FF               37.3 ps, 33.9 ps     41.6 ps, 34.9 ps
Skew through the hierarchy at SS, FF   45.6 ps, 30.8 ps     31.8 ps, 22.4 ps
Flat setup at SS, hold at FF           +23.1 ps, +8.9 ps    +29.1 ps, +8.9 ps
Lane IR drop, top IR drop              0.50%, 1.96%         0.41%, 1.97%
IR drop of both levels added           2.45%                2.38%
Cells from synthesis, lane and top     39,011, 46,224       39,173, 46,651
Top power at TT                        295.7 mW             297.4 mW
SLVT share                             1.83%                2.08%
Mutants at the top (all, control)      27 of 30, 18 of 20   27 of 30, 18 of 20
=====================================  ===================  ===================

The top's setup margin fell by 15.2 ps. Its worst path runs from the
``fill0_ready`` input to a beat register of fill port 0, with four hold
buffers in it, and not through the concentrator's request that review
finding SD-1 named; flat timing finds the same path at +29.1 ps. The top's
clock slew at SS rose to 41.6 ps on a leaf buffer of the spine, below the
44 ps at which the clock ECO acts, so 8.4 ps stay under the limit. The
lanes' flip-flops now lead the top's by less at SS, and skew through the
hierarchy fell to 31.8 ps; the lanes' clock aim was not changed. The top's
IR drop reads 1.97% against its 2% share, at the same point in
``u_lane2``'s M7 connection. The top's mutant draw leaves the same five
survivors as release 1.2 (6, 11, 14, 108 and 109). The top's pins keep
their edges and layers, but 1,093 of 1,144 signal pins moved along their
edge, since the pins are placed after the first global placement; the
integration notes, section 3, give the new map.

6. Release mode
===============

``signoff run --release`` ran on the lane after the release run, in a
folder of its own, from 15:15 to 15:42 UTC. It ended SIGNOFF FAIL on the
throughput goal alone, which is open in a normal run; its other 28 checks
passed, the record check included. The top's ran from 15:45 to 17:11 UTC
and ended SIGNOFF FAIL, on the throughput goal and on its levels check,
which reads the lane's release-mode verdict; its other 28 checks passed.

::

    SIGNOFF FAIL dcmp_lane (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL dcmp_top (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

7. Not run
==========

No flow try preceded the release run: the flow of the change was judged
once, at commit c816ac5, on the flow's own figures (lane setup +65.5 ps,
top setup +20.0 ps at SS), before the release run. The SRAMs' clock lead on
the lane's flip-flops at SS grew from 58.6 to 68.1 ps; no limit applies to
it and it was not traced.
Sign-off's comparison of the lane's final netlist with its RTL proved 9,353
of 9,358 registers' next states, and the other five (``u_fetch.seg_over``
and four bits of the table builder's sums) rest on 64 random runs of 20,000
cycles without a difference; run 012 had four such registers.
