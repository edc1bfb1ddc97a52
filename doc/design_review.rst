.. ===========================================================================
.. design_review.rst : review findings against the plan
.. ===========================================================================

==============================
Stonecrop-DCMP design review
==============================

1. Scope
========

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported only faults that they could show. A second reading of the plan
and the requirements added four cases (R-1 to R-4). Each fix below is part of
the specification, and each serious finding has a named bench run or flow run.
Bench runs are named by their ``+test`` argument.

2. Findings
===========

The findings, their fixes and the runs that cover them are listed below.

=====  ========  ==========================================================================================  ==================================================================  ============================================
ID     Severity  Failing case                                                                                Fix                                                                 Covered by
=====  ========  ==========================================================================================  ==================================================================  ============================================
DR-1   serious   A 2:1 page with 20% literals and a token for each field gives                               One token a sequence, a two-sided cycle model, a parse that         Model prediction for every reference page,
                 3.07 bytes a cycle, and three tokens a sequence give 2.35                                   weighs cycles, prediction before RTL                                bench run ``workload`` (FIGURE)
DR-2   serious   A 48-byte match at offset 17 reads line L+1 from the SRAM                                   Flop or SRAM decided in the read cycle by line number, flops        Bench run ``directed`` (offsets 16 to 130
                 before it is merged, and a flop hit on a queued line finds it                               exactly when the line is not yet written, a marked queued line      at every alignment, 1,000, 16,384)
                 already written and gone                                                                    stays until taken
DR-3   moderate  Out-of-order writes leave a full queue with two lines for one                               Oldest-first writes, and the source stage holds a cycle when the    Bench run ``directed`` (the DR-3 stream)
                 bank and none writable                                                                      queue is full and its oldest line's bank is read
DR-4   serious   8-beat bursts need 950 to 1,200 B of buffer a lane, beyond the                              2-beat bursts, buffers of one burst plus peak rate times 72         First synthesis cell count, bench run
                 lane's area                                                                                 cycles (512 B a lane), counted in the lane's size                   ``workload`` at 64 cycles of latency
DR-5   serious   A clock gate closed at the first reset edge keeps its flops                                 Every gate forced open while its stage is in reset, the minimum     Bench run ``min_reset`` from a random state,
                 out of the synchronous reset, so ``rq_valid`` can leave reset 1                             reset length counts the gate's latch cycle                          four-state simulation from X
DR-6   serious   ``desc_ready`` cleared one or more edges late accepts and loses                             Port valid and ready forced low by the synchronizer's output, each  Bench run ``core_reset`` (a descriptor in
                 a descriptor, and a lane leaving reset late loses a page                                    lane reports ``pg_ready``, the dispatcher waits for it              each cycle around assertion and release)
DR-7   serious   Stale token beats of an aborted page head the next page's                                   The lane goes idle only with no beats outstanding and discards      Bench run ``errors`` (abort at full credit
                 buffer and decode wrong without an error                                                    the beats that arrive after the abort                               and 64 cycles of latency, then a page)
DR-8   moderate  A core reset clears read data after ``pclk`` has seen the                                   The core half of the handshake is reset by ``presetn`` and          Bench run ``apb`` (a core reset in each
                 acknowledge, so the bridge returns reset data with OKAY                                     answers with an error while the core is in reset                    cycle of a read and a write)
DR-9   serious   Rows in an 8 um channel are too short for taps, so cells there                              Placement blocked in the channels, registers and repeaters in the   Floorplan check (no cell in a channel),
                 have none                                                                                   strips and the spine, crossings unbuffered on M5 and M7             sign-off slew check
DR-10  moderate  An early SRAM clock for hold would spend most of the 100 ps                                 Skew measured over flip-flop clock pins of both levels, an SRAM     Skew script through the hierarchy
                 skew budget                                                                                 clock advance stated and bounded, or hold buffers
R-1    serious   An abort discards the header beat of the next page, which was                               Keep the queued command, drain every outstanding beat, drop the     Bench run ``errors`` (abort with the next
                 already requested, so the next page waits for ever prefetched headers and fetch them again                                                                      page accepted)
R-2    serious   Ports unmasked at the synchronizer's release accept a                                       The mask ends only after the last reset stage behind the port has   Bench run ``core_reset``, ``min_reset``
                 descriptor while the queue behind them is still in reset                                    released, and the APB error answer uses the same condition
R-3    serious   A page aborted before its first line has no beat to carry                                   The lane sends a status line, and the concentrator empties the      Bench run ``errors`` (every error page)
                 ``last``, and one aborted after an odd line leaves half a beat                              lane's pair register and sends one status beat
R-4    serious   A read error returns zeros that decode as valid literals, so a                              ``rd_err`` carried with every beat, BUS_ERROR added to the error    Bench run ``errors`` (RRESP injection)
                 wrong page ends with good status                                                            cases; the copy half halts as the decode half                       and ``faults``; ``read_errors`` (mid page)
                                                                                                             ends the page, before its FIFOs empty
=====  ========  ==========================================================================================  ==================================================================  ============================================

3. Review of the line credit change
===================================

The third attempt on the throughput goal raises the line credits between a
lane and the concentrator, and the concentrator's queue of each lane, from
four lines to twelve, and the token sequencer's queue from four entries to
eight with a literal count of 12 bits. It was reviewed before any RTL by a
reviewer who had no part in it and had only the requirements, the
specification and the change. The findings are listed below.

The change was then made with six credits, the most that sign-off's size
check allows at the top (specification, section 2.7), and a token queue of
eight. The fixes and the runs that cover them are those of the built design
at six credits (run 011).

=====  ========  ============================================================  ============================================================  ==================================================
ID     Severity  Failing case                                                  Fix                                                           Covered by
=====  ========  ============================================================  ============================================================  ==================================================
TR-1   serious   A 256-byte match at offset 100 from a line boundary, then a   Not taken as proposed. The RTL writes the oldest line in the  Bench run ``directed`` (far-match pages): 374
                 match at offset 115 with no literals: the write queue is      cycle in which a line meets a full queue and holds the        cycles of the case at six credits, queue followed
                 full from cycle 5, and in cycle 17 the new match reads the    piece, and a bank read lasts one cycle, so the first rule     to at most its depth; stops on a queue not forced
                 oldest line's bank as a line arrives, so four lines need      needs no look-ahead. Section 2.6 states both rules as built.  to drain
                 three places                                                  A look-ahead on reads cost 4,567 cycles of the set at eight
                                                                               credits
TR-2   moderate  With port 0 stalled a lane places 12 lines (13 with the pair  The concentrator's depth and the lane's credits follow        Bench run ``backpressure``: every lane at a
                 register) in the concentrator; the interface still says four  ``LINE_CREDITS`` in the interface document                    stalled port holds exactly ``LINE_CREDITS`` lines
                                                                                                                                             and the pair register (7); unit bench of the
                                                                                                                                             concentrator
TR-3   moderate  The change adds about 18,200 cells (the top's own from        Cells stated by credit count from synthesis at 4, 6, 8 and    Synthesis of both levels at each count; sign-off's
                 35,371 to about 51,600), which the change does not state;     12 credits, and six chosen by cells a cycle saved and the     size check (run 011)
                 the queues' hold and the fallback register are not costed     size check (sections 1 and 2.7). The RTL has no separate
                                                                               hold or fallback register to cost
TR-4   minor     At offset 51 the hold rules throttle a far match, which the   The claim limited to offsets that the rules do not throttle;  Specification, sections 2.6 and 2.9; bench run
                 new text says runs a line a cycle; the cycle model's text     both waits named in section 2.9                               ``cycles`` (listed miss)
                 leaves out credit waits and copy holds
TR-5   minor     Credits reserved by pieces in flight at an abort have no      The return stated (section 2.7); an assertion in the line     Bench runs ``errors``, ``read_errors`` and
                 stated return, and with twelve credits a leak of three no     assembler that the free lines equal the credits held          ``drain``. An abort comes only with the copy
                 longer shows in any run                                       whenever the copy pipeline is empty, and a bench check of     pipeline empty (specification, section 2.8), so
                                                                               the free lines at idle and at each status line                no abort finds lines reserved
=====  ========  ============================================================  ============================================================  ==================================================

TR-1 also bears on the design as it stands. With four credits a lane sends
at most four line-completing pieces before a gap of about eight cycles, in
which the queue drains, so the case needs a burst of four followed by a
piece that completes no line. The far-match pages of the directed run
(Test cases, section Sets) build that sequence: a far match whose last four
pieces form one burst, then 4-byte matches at offsets of 64 to 400 that
complete no line and read the bank of the burst's first line.

On the RTL of commit 5095849 the directed run meets a full queue with a line
arriving while the source stage reads the oldest line's bank in 99 cycles,
counted by a probe of the copy engine that is not part of the bench. In each
of them the RTL writes the oldest line and holds the piece, so the queue
never holds more than three lines, the overflow assertion stays silent and
every byte matches. With the write held in that cycle instead, as section
2.6 can be read, the same run stops on the overflow assertion near cycle
5,000, and the ``far-reviewed``, ``far-sweep-0-3`` and ``far-sweep-4-7``
pages each stop it alone. The directed pages before them met the case once,
near cycle 86,600. The reviewed page itself, with 32 bytes at offset 115,
fills the queue to at most two lines at four credits, because the first piece of
that match completes a line and waits for a credit.

At six credits the far-match pages of the directed run meet the case in 374
cycles, and the bench follows the write queue from the lines completed and
the lines written and finds it never above three lines. A copy of the RTL
in which the oldest line is not written in that cycle stops the run near
cycle 1,110 with the queue followed to four lines.

4. Review of the sequencer and drain change
===========================================

A later change counts a returned credit at once, lets a lane request its
beat in the cycle in which it loads its pair register, and passes a decoded
token and its literals past empty queues (specification, sections 2.4, 2.5,
2.7 and 3). It adds no flip-flop. It was reviewed before it was merged by a
reviewer who had no part in it and had only the requirements, the
specification and the change. The reviewer worked the credit count, status
lines and odd-line aborts next to a pair load, both ports stalled, flushes in
the cycle of a bypass, error and empty tokens, literal order and a reset in
mid-transfer through the change, ran the concentrator in a bench of its own
and synthesized both versions, and found no loss of data, line or credit and
no deadlock. The findings are listed below.

=====  ========  ============================================================  ============================================================  ==================================================
ID     Severity  Failing case                                                  Fix                                                           Covered by
=====  ========  ============================================================  ============================================================  ==================================================
SD-1   moderate  The early request adds the next line's status and the queue   None in the RTL. The path is judged on the top's layout       Top's flow and sign-off (run 013). Bench runs
                 count to the request ahead of the round robin and the spine:                                                                ``errors`` and ``read_errors``: fail with the
                 the concentrator alone synthesized 22 to 29 ps slower                                                                       next line's status check removed (status beat
                                                                                                                                             at the wrong address)
SD-2   moderate  The literal pop for a token just decoded adds the token's     None in the RTL. The path is judged on the lane's layout      Lane's flow and sign-off (run 013)
                 error term to the count of literals owed, already the lane's
                 worst path in synthesis (-8.0 to -9.8 ps)
SD-3   minor     The comment on a granted lane's beat says its head stays      Comment reworded: after an early grant the head moves on to   --
                 unchanged until the take                                      the line after the pair
SD-4   minor     Sections 2.4 and 2.5 say the token decoder stops while its    Both sections state the pop and the bypass                    --
                 FIFO is full and that tokens wait in the queue
=====  ========  ============================================================  ============================================================  ==================================================
