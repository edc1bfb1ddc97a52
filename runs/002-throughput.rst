.. ===========================================================================
.. 002-throughput.rst : predicted and measured lane throughput
.. ===========================================================================

====================================
Run 002: lane throughput at 2:1
====================================

The reference model predicted every page of the reference set before the
RTL existed (``python3 model/make_cases.py --report``), and the testbench's
workload run then measured the RTL (``make sim``, run ``+test=workload``,
64 cycles of read latency, fill ports always ready).

===============================  =======  ===================
Figure                           Model    RTL, bench workload
===============================  =======  ===================
Compression ratio of the set     2.017:1  (same pages)
Literal share                    42.4%    (same pages)
Bytes a cycle a lane, whole set  1.98     1.625
Bytes a cycle, slowest page      1.17     not read per page
Target                           4.0      4.0
===============================  =======  ===================

Only the three mask pages reach 16,384 cycles. Every other page misses on
its output side, where each literal costs a cycle. At the set's own costs a
two-chunk page within 16,384 cycles holds at most about 7,900 tokens and
15,800 literals and pieces, so a page needs about 2.5:1, with a literal share
under 24%, to reach 4 bytes a cycle. A set that averages 2:1 has most of its
pages below that. The block-compressed pages (BC1, BC5, BC7) hold 41% to 83%
literals, because their endpoint and index bits seldom repeat exactly.

The RTL is slower than the model by 3% to 30% a page. Table builds take about
315 cycles against the model's 260, because a literal code description of up
to 266 bytes passes through the 128-byte buffer of stream A, and about 380
when the description was not fetched ahead. The workload figure also counts
the ramp at its start and the tail at its end.

The plan fixes one literal a cycle, so the goal of 4 bytes a cycle a lane is
not met on this set and stays open with the figure above. The format and the
set were not changed to fit. Meeting it needs a change of architecture, such
as a second pair of literal streams, which would go through the same review
as the plan.
