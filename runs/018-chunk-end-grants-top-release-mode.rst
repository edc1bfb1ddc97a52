.. ===========================================================================
.. 018-chunk-end-grants-top-release-mode.rst : chunk ends on a grant, the
.. top's release mode of release 1.7
.. ===========================================================================

=====================================================================
Run 018: chunk ends on a grant, the top's release mode of release 1.7
=====================================================================

This run adds a bench page that ends chunks in the cycle in which a burst
of the chunk's own segment is granted, a case of the fetch unit that no
run had met (run 017, section 6), and runs the whole sign-off of both
levels again with it on release 1.7's layouts. It also makes the release
mode of the sign-off command on release 1.7's top, which run 017 left out.
The RTL, constraints, flow and layouts are those of release 1.7; only the
bench changes.

1. Chunk ends on a grant
========================

At a chunk's end each requester of the fetch unit leaves the chunk's
segment, and the bursts that it had not asked for go to the aligner as the
part of the segment that will never arrive (specification, section 2.2).
When the chunk ends in the cycle that grants one of those bursts, the unit
counts that burst as requested (lines 600 and 601 of ``dcmp_fetch.sv``). A
wrong count would leave the aligner one burst off, and the next chunk's
stream misaligned.

The stream_tail run now also holds a sweep page. After a first chunk of
16,384 bytes it has 104 chunks whose rests are 320 to 768 bytes, each
ending in the same 16 far matches and one more at offset 10,000. Each pair
of chunks puts one more empty token of 10 bits ahead of those matches, and
the last match takes one piece in the pair's first chunk and two in its
second, so the chunk ends move through every phase of the token stream's
burst reads. A last chunk of copies fills the page. The page runs alone on
lane 0 at read latencies of 10, 100, 300 and 600 cycles, and every data byte
is compared. The twin-page bound of the run's first page is not applied to
it, since the specification, section 2.2, sets none for such pages.

The RTL build of the bench (``make sim``) counts the chunk ends of lane 0
that meet such a grant, prints them and fails the run at none. Built at
commit 9605820, the run counted 3 at each latency, 12 in all, every one on
the token stream; in the pages tried, the literal streams' last grants
landed at least one cycle before their chunk ended. On a copy of the RTL whose fetch unit counts the
granted burst as never requested (``seg_cut[x] <= req_left[x]``), every
sweep page ended with BAD_CODE after 1,041 data beats and the run failed,
with and without the count; that copy stands outside the repository. Sign-off builds the
bench without the count, and its gate-level simulation ran the page on the
lane's synthesized and final netlists (section 2); whether those runs met
the case was not measured.

The entry of the stream_tail, error_tail and apb_reset_write runs took
5.2 s of wall time in the lane's sign-off (section 2), against 2.6 s in run
017. The stream_tail run alone took 3.5 and 3.8 s in the RTL build, measured
twice beside the top's sign-off.

2. Whole sign-off of both levels
================================

Both runs read release 1.7's layouts: the build folder of the release run
(run 017, commit 6213f0a) copied to a new folder, with a checkout of commit
9605820 beside it. The lane's run, ``signoff run signoff/dcmp_lane.toml -j 8
--record``, ran from 22:59 to 23:23 UTC (a first start without
``--record`` was stopped after a minute) and ended SIGNOFF OPEN on the
throughput goal alone, with 27 checks passed, as in run 017. Every figure it
prints equals that of the lane's second run in run 017; it wrote 82 figures
to the table of sign-off figures (``runs/signoff.csv``), which left the table
unchanged. Its coverage moved as below; its gate-level simulation passed the
stream_tail entry on the synthesized and the final netlist from all four
starts.

::

    lines pass 99.292 % (at least 90), 1262 of 1271 covered
    branches pass 98.613 % (at least 90), 640 of 649 covered
    all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

The lane's nine uncovered branches are now that of line 598 of the fetch
unit (a chunk's end while its requester has not started the chunk's
segment, which cannot happen, since a requester starts a segment in the
cycle after it is queued, before its chunk can start), those of lines 733,
842 and 941 of the fetch unit, and five of the table builder, as in run 017
but for lines 600 and 601.

The top's run, ``signoff run signoff/dcmp_top.toml -j 8 --record``, ran from
23:31 to 00:54 UTC, after the lane's, and ended SIGNOFF OPEN on the
throughput goal and on levels, which read the lane's OPEN verdict of this
run, with 27 checks passed, as in run 017. Every figure it prints equals
that of run 017, and the 83 figures that it wrote left the table of sign-off
figures unchanged. Its draw left the same five survivors (5, 11, 14, 110
and 111), and its coverage moved as below.

::

    lines pass 99.468 % (at least 90), 1683 of 1692 covered
    branches pass 98.896 % (at least 90), 806 of 815 covered
    all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

=====================================  ===================  ===================
Figure                                 Run 017              Run 018
=====================================  ===================  ===================
Lane lines and branches                99.1%, 98.5%         99.3%, 98.6%
Top lines and branches                 99.4%, 98.8%         99.5%, 98.9%
Lane mutants (all, control)            30 of 30, 20 of 20   30 of 30, 20 of 20
Top mutants (all, control)             27 of 30, 18 of 20   27 of 30, 18 of 20
=====================================  ===================  ===================

3. Release mode of the top
==========================

``signoff run signoff/dcmp_top.toml --release -j 8`` ran from 21:33 to 22:52
UTC on a checkout of commit e1ed12a (release 1.7 with documents only) with
the release run's build, and ended SIGNOFF FAIL on the throughput goal and on
the levels check, which read the lane's release-mode verdict (SIGNOFF FAIL,
run 017, section 6). Its other 28 checks passed, the record check included,
which compared 85 figures with the table of sign-off figures.

::

    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  goals        1 of 2 items passed, 0 s
    PASS  record       85 of 85 items passed, 0 s
    SIGNOFF FAIL dcmp_top (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

4. CI and what was not run
==========================

CI (``.ci/run`` with an empty HOME and ``THREADS=4``) passed on commit
e1ed12a in 19 minutes (21:54 to 22:13 UTC) and on commit 9605820 in 20
minutes (23:32 to 23:52 UTC), beside the top's sign-off.

The project's checks were not run again, since they read the layouts and
the sign-off reports' timing, which this run does not change; their
figures stay those of run 017. The hand-off views were not built again.
The bench's listed misses (``make sim-misses``) were not run. The sweep
page meets the case on the token stream alone, at one point of the page at
each latency; a change of a cycle in the fetch unit's or the sequencer's
pipeline can move it off that point, and the run then fails on its count.
