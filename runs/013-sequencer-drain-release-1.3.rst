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
