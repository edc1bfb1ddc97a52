.. ===========================================================================
.. verification.rst : verification plan, runs and checks
.. ===========================================================================

============================
Stonecrop-DCMP verification
============================

1. Approach
===========

The specification and the reference model came before the RTL. The
self-checking top-level testbench was written from the specification and the
model's test cases by an engineer who did not write the RTL, and the lane is
tested where it stands, as ``dut.u_lane0`` of that bench. The installed
sign-off command judges the bench on the RTL and the netlists, coverage,
mutants, equivalence, crossings, timing, layout and the decks. The project's
own scripts measure what it does not (section 5). Unit tests of the lane and
of the top's units run outside sign-off (section 3).

2. Testbench
============

The testbench (``tb/dcmp_tb.sv``) holds an AXI4 read subordinate with a
programmable latency, per-ID ordering, interleaving across IDs and error
injection, a descriptor source, two fill-port sinks with programmable ready
patterns, and an APB driver. Every page gets its own source and destination
addresses, so that every read and every fill beat is traced to its page by
address. The sinks compare every data beat with the model's expected output,
and check the order of beats within a page, the last beat and its status, the
status beat of an error page, and that no port moves while the core is in
reset. An error page built by the bench must send exactly the whole beats
decoded before its error. The read subordinate fails a run on a read of a page
after its last beat, and on more bursts past the used end of a segment of a
page built by the bench than that stream's buffer holds (interface, section
2.2). The runs are listed below, with their times in the simulator on one
thread.

===================  ==========================================================================  =====
Run                  Content                                                                     Time
===================  ==========================================================================  =====
``workload``         Reference set, read latency 64, fill ports always ready, throughput figure  1.4 s
                     and each page's decode cycles beside the cycle model's
``cycles``           The workload run, with each page held to the cycle model's prediction       1.8 s
``directed``         Offsets 1, 15, 16 to 130 at every alignment, 1,000 and 16,384, the last     1.5 s
                     byte of a page, the DR-2 and DR-3 streams, far-match bursts at offsets 64
                     to 400 (TR-1), random latency and stalls
``errors``           Every status code, RRESP errors on each stream, aborts at full credit and   1.4 s
                     64 cycles of latency followed by a page on the same lane, an abort with
                     the next page accepted, read errors in mid page on every lane
``backpressure``     Long stalls on each fill port in turn, descriptors while every lane holds   1.7 s
                     two pages
``core_reset``       Core reset in mid traffic, a descriptor in each cycle around assertion      0.6 s
                     and release, an access in the first cycle after the ports open
``apb``              Every register, W1C and counter collisions, a pclk reset in mid traffic,    1.2 s
                     a core reset in each cycle of an APB read and of a write
``min_reset``        Both resets at their minimum lengths, alone and together, from a random     0.6 s
                     start, and in each cycle of an APB transfer
``lanes``            Pages built by the bench on every lane, header prefetch, table build time,  0.9 s
                     line copies from one and from two source lines on each lane alone
``faults``           Fault pages built by the bench on every lane, read errors, long latency     0.4 s
``read_errors``      Read errors at any beat of a page, in mid page on every stream, each        0.3 s
                     followed by good pages on the same lane
``drain``            A read error on an unused burst of the last chunk, at the last cycle that   5.6 s
                     ends the page with BUS_ERROR and at the next, each with the drain's end
                     moved over 24 cycles
``stream_tail``      A page of two chunks whose streams are stated 3,000 bytes longer than they  5.2 s
                     are, and its twin without them, alone at read latencies of 10 to 600 and
                     queued on one lane, bursts past each used end, the count after the page,
                     and a page of 106 chunks alone on lane 0 whose ends meet the grants of
                     their own token segment's bursts
``error_tail``       Pages of one 20,000-byte chunk whose last match fills beat 624, with the
                     fill ports ready and stalling, exactly 625 data beats before LEN_MISMATCH
``apb_reset_write``  presetn alone just after a write of PAGES_ERR or a W1C of PAGE_ERROR, with
                     a page of ``desc_len`` 0 ending 3 to 20 cycles after the assertion
===================  ==========================================================================  =====

The times are the simulator's wall times in the lane's whole sign-off of
release 1.7 (run 017, commit 3d166f1), which runs the bench on the RTL on one
thread each. The stream_tail, error_tail and apb_reset_write runs form one
entry of the sign-off lists, and its time is that of the three together, in
the lane's whole sign-off of run 018 (commit 9605820). The
cycles run is outside the sign-off lists, and its time is that of ``make sim-
misses`` in run 013. The workload run prints ``FIGURE
bytes_per_cycle_per_lane``: the block's output bytes from the first descriptor
to the last page's last beat, over the cycles and the lane count.

Sign-off takes at most twelve runs of a bench, so its lists hold the last
three runs as one entry, ``+test=stream_tail+error_tail+apb_reset_write``.
The bench runs the tests of such an entry in turn, each from its own reset
and with its own seed, as it would alone.

The workload run also measures every page against the cycle model
(specification, section 2.9), and the cycles run, the same run otherwise, holds
every page to it. A page's decode time runs from the cycle of its first read
request, or from the last fill beat of the page ahead of it on the same lane if
that comes later, to the cycle of its own last fill beat. The prediction is the
page's ``CYCLES`` value in ``tests/cases/ref/index.hex``. For each page the run
prints ``FIGURE page_N_cycles``, ``page_N_model_cycles`` and
``page_N_cycle_ratio``, where ``N`` is the page's place in the set. The cycles
run fails when a ratio lies outside the specification's tolerance. The plusarg
``+cycle_tolerance`` (in percent) overrides it for a trial.

The drain run covers the abort rule of the specification, section 2.8. Its
page, built by the bench, states 128 bytes of stream B in the last chunk and
holds none, so the second burst of that segment is read while the chunk
decodes and never used. The bench holds that burst back and releases its
two beats at set cycles from the page's first read, the first with a read
error. Every trial starts from a core reset, so that the page's timing
repeats exactly. A binary search finds the latest error that still ends the
page with BUS_ERROR, which stops the decode before the page's last
operation issues. That error and the one a cycle later are then each run
with the second beat 1 to 24 cycles after the error, so that the drain ends
one cycle later at each step. The drain waits for the second beat and for
the copy pipeline to empty, so the error alone decides the outcome. With the
earlier error every step must end with one status beat of BUS_ERROR, sent
after the second beat was taken, and with the later one every step must end
good with its 2,048 data beats. No step may send a beat after the page's
end, and every data beat is compared with the model's output. On the RTL
the earlier error comes 8,879 cycles after the page's first read, and the
good page ends 8,895 cycles after it. On a copy of the RTL whose drain does
not wait for the copy pipeline (``copy_idle`` left out of ``drained`` in
``dcmp_fetch``) the run fails, because steps 4 to 24 of the earlier error
end good, and step 4 sends a status beat after its good last beat.

On the RTL of commit 95be745 ten runs pass and two fail. The cycles run
finds 9 of its 16 pages outside the tolerance, and its ratios run from 1.015
to 1.276. It stays in the bench as a listed miss, run by ``make sim-misses``
and listed in the pending list, outside the sign-off run lists, since
coverage and mutants are measured only while every listed run passes.
On the RTL of release 1.3 (commit 7a78b66) it finds 2 of 16 pages outside,
rgba8-normal-bricks at 1.117 and rgba8-normal-weave at 1.086, and the other
14 lie from 1.005 to 1.047 (run 013).

The directed run's far-match pages hold back-to-back matches at offsets of
64 to 400 that keep the lane's write queue full as a line arrives, the case
TR-1 of the design review. Each page goes to a fill port chosen at random,
one ready in 70% of cycles and one with stalls of 10 to 300 cycles, and
shares it with the pages on other lanes. Neither port is always ready in
this run. In trial runs with the probe of the design review, each of these
pages alone on one lane met the case exactly as often under the directed
run's ports as under the workload run's, which are always ready, because
the concentrator's line queue absorbs the stalls that one lane meets. The
figures of the case are given with TR-1 in the design review, section 3.

The lanes run also holds the copy engine to one cycle a piece whatever the
alignment of its source. The bench builds two pages of 128 literals and matches
of whole lines, which differ only in their offset. At offset 64 each 16-byte
piece reads one source line, and at offset 72 each reads two. Neither offset
meets a hold rule of the specification, section 2.6, and the cycle model gives
both pages the same prediction. Each lane in turn decodes both pages alone,
with the fill ports always ready and 64 cycles of read latency, and the run
fails unless the two pages take the same number of cycles. On the RTL of
release 1.3 each page takes 6,378 cycles on every lane (7,062 in release 1.2).
That is 33% over the model's 4,792, because six line credits do not cover the
round trip through the concentrator, so the check compares the two pages with
each other and not with the model. The line copies add about 1 s to the run.

This check answers mutant 98 of the lane's control draw in the release run
(run 011), which holds ``source_line == oldest_prev`` at 1 in the copy
engine's mark of the oldest line. Every piece whose source spans two lines
then marks the oldest queued line, so that line is not written while such a
piece stands in the source stage, and the hold rules stop the piece
whenever the queue fills. No byte at the ports changes, but the page at
offset 72 takes 13,179 cycles on every lane of a copy of the RTL with that
change, and the run fails.

The stream_tail run covers the rule of the format document, section 5, that
the unread rest of a chunk's streams is not decoded and is read no further
than the stream buffer holds when the chunk ends. Its first page has two
chunks of mixed tokens, and each stream of both chunks is stated 3,000 bytes
longer than its code description and coded bits, with random bytes in the
rest. A twin page holds the same bytes without the rest. Each runs alone at
read latencies of 10, 100, 300 and 600 cycles with both fill ports ready.
The run fails on a segment with more bursts past its used end than its
stream's buffer holds (two for each literal stream, three for the token
stream), on a read of the page after its last fill beat, and when the first
register read after that beat does not show the page in ``PAGES_OK``,
``PAGE_DONE`` and ``STATUS`` (interface, section 2.4). That read starts 16
cycles after the beat, which covers the four edges from ``st_done`` to the
registers (interface, section 3.2) with margin. The page may end later than
its twin by one read latency and 64 cycles, and so may a page queued behind
each of them on one lane, from the first page's last beat to its own. That
bound is applied to this page alone, since the specification, section 2.2,
sets none for such pages.

The run's second page, the sweep page, meets the case in which a chunk ends
in the cycle that grants a burst of its own segment. The fetch unit then
counts that burst as requested, and the aligner drops one burst fewer of the
segment's rest before the next segment. A wrong count would misalign the
next chunk. After a first chunk of 16,384 bytes the page has 104 chunks,
each with rests of 320 to 768 bytes and each ending in the same 16 matches
at offsets of 8,192 to 16,383 and one more at offset 10,000. The chunks go
in pairs. Each pair puts one more empty token of 10 bits ahead of these
matches than the pair before it, and the last match takes one piece in the
first chunk of a pair and two in the second. The chunk ends thus meet every
phase of the token stream's burst reads. A last chunk of copies fills the
page. The page runs alone on lane 0 at read latencies of 10, 100, 300
and 600 cycles, under the checks of the first page except its bound. The
RTL runs count the chunk ends of lane 0 that meet such a grant, print them
as ``FIGURE stream_tail_grant_cuts_N`` for latency ``N`` and as their total
``FIGURE stream_tail_grant_cuts``, and fail when the total is 0. The
sign-off runs are built without these probes and print no count. On the
RTL three chunk ends meet the case at each latency. On a copy of the RTL
whose fetch unit counts the granted burst as never requested
(``seg_cut[x] <= req_left[x]``) every sweep page ends with BAD_CODE after
1,041 data beats, and the run fails.

The error_tail run meets the case in which the error is found as the last
chunk ends, with no half beat pending. Each of its 16 pages has one chunk of
20,000 bytes, so the chunk lengths fall short of 65,536 and the page ends
with LEN_MISMATCH after its last chunk. The chunk's last token is a match at
offset 48, of 512 to 1,008 bytes, that ends on byte 20,000, the end of beat
624. Every page must send exactly 625 data beats, each correct, and then its
status beat. Reads are answered after 5 to 60 cycles, and the pages run once
with the fill ports ready and once with them ready for 30 cycles in every
90.

The apb_reset_write run covers a pclk reset that meets a write which the
core half has already performed (interface, section 5). A write of
``PAGES_ERR`` or a W1C of ``PAGE_ERROR`` is driven after a pclk edge, and
``presetn`` is asserted just after the second edge after that, before
``apb_pready``, for four pclk cycles. A page of ``desc_len`` 0, which reads
nothing and ends with OVERRUN, sends its status beat 3 to 20 clk_core cycles
after the assertion, one trial for each cycle and each access. After the
release ``PAGES_ERR`` must read 1 and ``PAGE_ERROR`` must be set, since the
write was performed once, before the page ended. ``LANE_MASK`` names one
lane in this run, because the bench can tell the lane of a page that reads
nothing only from the mask.

2.1 Checks on internal ports
----------------------------

The sign-off command builds the bench without reaching into the design,
because the netlists have no internal ports. ``make sim`` defines
``DCMP_RTL_PROBES``, which binds the checks below into the RTL only. They
are off until the first core reset is released, as the design's own
assertions are.

===================  =================  =============================================================
Check                Bound to           Rule
===================  =================  =============================================================
Literal pops         dcmp_token_seq     Within a chunk, literals are popped from A and B in turn from
                                        A, never more than the literal runs of the tokens taken so
                                        far, and exactly the runs of the chunk's tokens by
                                        ``chunk_done``
Concentrator lines   dcmp_concentrator  The lines that a lane has placed in the concentrator and no
                                        beat has yet taken never exceed ``LINE_CREDITS`` of
                                        ``dcmp_top`` and the pair register. In the ``backpressure``
                                        run every lane whose page goes to a stalled port holds
                                        exactly that many (TR-2)
Free lines           dcmp_lane          While the lane holds no page, and as the status line of an
                                        aborted page leaves, the line assembler's free lines equal
                                        ``LINE_CREDITS`` less the lines sent on ``ln_`` whose credits
                                        have not come back (TR-5)
Full write queue     dcmp_lane          The write queue, followed from the lines completed and the
                                        lines written to the banks, never holds more than its depth
Chunk-end grants     dcmp_fetch         In the ``stream_tail`` run at least one chunk end of lane 0
                                        meets a grant of a burst of its own segment
===================  =================  =============================================================

Each RTL run prints two probe lines with its summary. The first gives, in
all and for each case of the set, the cycles in which the write queue is
full, a line arrives and the piece in the source stage would read the bank
of the oldest queued line, held or not, which is the case TR-1 of the
design review. The second gives how often the free lines were checked and
how many aborts found lines reserved by operations in the copy pipeline,
since only those test the return of reserved lines at an abort.

3. Unit tests
=============

Three unit tests run outside sign-off, each from the repository root. They
are listed below.

=========  ==========================================  =========================================================
Test       Command                                     Content
=========  ==========================================  =========================================================
Lane       ``sh tb/unit/decode/run.sh``                One lane against the model's pages, with bus errors,
                                                       resets, credit stalls and the idle clock gate on and off
Copy half  ``make -f tb/unit/copy/copy.mk copy-unit``  Offsets, DR-2 and DR-3 streams, aborts, resets, seed 1
Top units  ``sh tb/unit/top/run.sh``                   Concentrator, APB registers with a core reset in each of
                                                       160 cycles of an access, top with a behavioural lane
=========  ==========================================  =========================================================

4. Coverage and mutants
=======================

Coverage and mutants are judged by the sign-off command on the testbench's
runs, at the top, whose RTL holds every module. Continuous integration runs
both on every change (``make signoff-ci``). Their figures are given in the
run records; run 007 gives each surviving mutant of its draw with the reason
why no run at the ports catches it. The literal pop check of section 2 stops
mutant 31 of that draw (the literal count decremented every cycle) in the
workload and directed runs of ``make sim``. Sign-off's own draw runs without
that check, so it still counts the mutant as a survivor. The line copy check
of the lanes run (section 2) catches mutant 98 of the lane's control draw,
the one survivor of the lane in release 1.1 (run 011). The lane's whole
sign-off in the release runs of versions 1.2 and 1.3 (runs 012 and 013)
caught 30 of 30 and 20 of 20 with no survivor. The top's draw of both runs
leaves mutants 6, 11, 14, 108 and 109, the same five changes that run 007
showed to be equivalent at the ports, and catches 27 of 30 and 18 of 20.

5. Project sign-off checks
==========================

The sign-off command does not measure the figures below, so short scripts in
``scripts/signoff`` measure them on what a whole sign-off run of each level
leaves in ``build/signoff/LEVEL`` (final layout and netlist, parasitics of
each corner, ``report.json``). Each prints every figure with its limit and
exits 0 on a pass, 1 on a miss and 2 when it cannot run (a missing file, an
unread line, a tool error, a loaded net without parasitics, a cell without a
timing view). ``make checks`` runs them all. They are listed below.

==============  =========================================  ======  ==========
Script          Figure                                     Limit   Corners
==============  =========================================  ======  ==========
clock_slew      Slew at every clock-tree pin, each mode    50 ps   SS, TT, FF
clock_layers    Non-leaf clock wire on the allowed layers  100%    --
skew_hierarchy  Skew over the flip-flops of both levels    100 ps  SS, FF
flat_timing     Setup and hold slack, flat, both modes     0 ps    SS, FF
model_timing    Port slack through a model less flat       1 ps    SS, FF
slvt_share      SLVT cells among standard cells            25%     --
ir_sum          Static drop of both levels added per rail  3%      --
==============  =========================================  ======  ==========

Every timing script reads one corner per timing session, with the kit's LVT
and SLVT Liberty and the SRAM views of that corner, the level's SDC of each
mode with its grade derates, clocks propagated and on-chip variation. The
flat timing, the skew and the model check run in the router's timer, which
takes OpenSTA's commands and reads both levels flat in under a minute a
corner; the clock slew and clock layer scripts run in OpenROAD.

The model check times each level's timing model of a corner as the one cell
of a wrapper with the level's ports, and the level's netlist and parasitics
flat (the top with the lane's under each instance). Both readings take the
level's constraints of each mode, with every port delay taken from the
clock's edge at the pin, because a model folds the clock's insertion delay
into its arcs and a budget against the tree's mean arrival would not
compare. Each mode is read three times: as the models were written,
without port drivers where the constraints allow it, which reads every
table at its smallest input transition; with the level's own drivers,
which put the tables at the transition and pin load that the level's
sign-off reads; and with the transition limits on every input (80 ps, and
50 ps on the clocks) and 20 fF on every output, which read the tables well
inside their range. Every port is compared three ways: each input to each
output, pair by pair, each input to the level's own end points, and each
output from the level's own start points. At SS and FF, for setup and for
hold, the check fails where one of these reads more than 1 ps better
through the model than flat, which is the rounding of the model's tables,
or where the flat reading times one that the model holds no arc for. The
clock ports are left out, because their slack is that of every path that
they launch. TT is printed without a limit, and so are the ports that
neither reading times in any mode.

The clock tree is every pin that a clock reaches: clock ports, the inputs and
outputs of buffers, inverters, gates and muxes, and register and macro clock
pins. A clock net is non-leaf when it drives a cell of the tree or a lane's
clock pin. Pin access is wire on a layer below the allowed ones (M1 to M4 in
the lane, M1 to M5 at the top) within 0.5 um of the box of a pin of its net,
and vias between such layers at such places. Only the part of a segment
inside such an area is left out. Every other piece of wire or via off M5 and
M6 in the lane, or off M6 and M7 at the top, counts against the figure.

Skew and timing read the hierarchy flat: the top's netlist and parasitics,
and the lane's under each of its instances. The latency of a clock pin is the
arrival of its active edge, midway between early and late, less the time of
the source edge. Skew is the spread of the latencies of all flip-flops of
both levels in each clock. The SRAM clock advance, the mean latency of a
lane's flip-flops less that of each SRAM clock pin in the lane, is printed
beside it. The drop of each rail is taken from the IR items of both levels'
reports and added.

Two simulations complete the checks. A scan shift simulation shifts a known
pattern through every chain of each level's netlist and expects it at the
chain's output after exactly the chain's length. A four-state simulation
starts each level's netlist from unknown values, applies the reset at its
minimum length, and fails if a control output (valid, ready, ``pslverr``,
``irq``) is unknown afterwards.

``make check-scripts-negative`` runs every other script on a small input in
``tests/cases/checks`` that holds a planted fault, on which it must exit 1,
on a good twin where there is one, and on a missing input, on which it must
exit 2. The model check is run on the top's own build instead: ``make
check-models-negative`` makes three copies of the top's slow model, one
with the delays of ``fill0_valid`` cut by a tenth, one with the same cut
beyond each table's first row and column, which only a reading with
drivers reaches, and one without the arcs from ``rst_core_n`` to
``fill0_valid``. The check must exit 1 on each, and 2 on a missing model.

6. Reference model and page set
===============================

The reference model in ``model/`` is a Python 3 implementation of the format
document and of the cycle model of the specification, section 2.9. It encodes
pages, decodes them bit-exactly with every error check of the format document,
section 6, predicts each page's decode time in cycles, and generates the
reference page set and the test cases of ``tests/cases``. It uses the standard
library and numpy only.

Every figure in this section was produced by the command below from the
repository root. The same command writes the test cases, byte for byte the
same on every run, in about 35 seconds on two processes::

    python3 model/make_cases.py --report

The self-test of the model runs with ``python3 -m model.selftest``. It
round-trips random pages and the reference set through the encoder and the
decoder and compares the decoder's statistics with the encoder's, checks the
codes and tables, checks the coverage of the directed pages, and decodes one
broken page for every error check of the decoder. Its negative checks confirm
that a wrong expected byte, a wrong statistic and a flipped literal bit are
caught. All 84 checks pass, in about 50 seconds on two processes.

6.1 Model
---------

The model's files are listed below.

===================  ================================================================================================================================
File                 Content
===================  ================================================================================================================================
``dcmp_format.py``   Format constants, bit writer and reader, code descriptions, canonical codes, both lookup tables as the table builder writes them
``dcmp_encoder.py``  Length-limited codes, match finder, cost-weighted parse, page writer, explicit page builder
``dcmp_decoder.py``  Page decoder, error checks in decoding order, statistics
``dcmp_cycles.py``   Cycle model
``pageset.py``       Content classes and the reference page set
``make_cases.py``    Reference, directed and error sets for the testbench, and these figures
``selftest.py``      Round trips, table checks, and every error case on a broken page
===================  ================================================================================================================================

6.2 Cycle model
---------------

The cycle model counts the two sides of the specification, section 2.9, and
takes the larger. A match of length ``n`` at offset ``d`` counts
``ceil(n / min(16, d))`` pieces. The constants are below. The table-build and
page-start figures are estimates until the testbench measures them on the RTL,
and they are held as named constants (``BUILD_CYCLES``, ``PAGE_START_CYCLES``)
so that the prediction follows the measurement.

=======================  ======  ==========================
Constant                 Value   Side
=======================  ======  ==========================
Literal                  1       Output
Match piece              1       Output
Table build, each chunk  260     Output and token
Page start               20      Output
Token                    2       Token
Target, 4 bytes a cycle  16,384  Both (65,536 bytes a page)
=======================  ======  ==========================

6.3 Encoder
-----------

Codes are built by package-merge, limited to 10 bits, and are always complete.
An alphabet with one used symbol gets a second symbol of length 1, and an
empty one gets two. A count byte holds at most 255, so a flat code of 256
literals at 8 bits is written as one 7-bit, 253 8-bit and two 9-bit codes.

Matches are found on exact four-byte hash chains, 24 links deep, within
16,384 bytes, together with the fixed offsets 16, 32, 48 and 64. Offsets below
16 and from 16 up are kept on separate fronts of length against offset,
because a short offset costs more pieces.

The parse is a forward minimum-cost search over each chunk. Its cost is the
coded bits plus ``lambda_out`` times the output-side cycles (one a literal,
one a piece) plus ``lambda_tok`` times the token-side cycles (two a token).
A literal run longer than 261 bytes is split into tokens without a match, and
a match longer than 1,047 bytes into several tokens. The parse runs twice on
each chunk, the second time with the code lengths of the first. Chunks are
32,768 bytes, two a page.

The weights are raised step by step through 0, 0.25, 0.5, 1, 2, 4, 8, 16 and
64, each on the side that is over 16,384 cycles, and the first pair that meets
the target is kept. A page that cannot meet it keeps the last pair, which
has the heaviest weights.

6.4 Decoding order of the checks
--------------------------------

The decoder stops at the first error in the order below, which the format
document leaves partly open. Every error page of ``tests/cases`` holds exactly
one fault, so the testbench does not depend on this order.

====  =================================================  ==========================
Step  Check                                              Status
====  =================================================  ==========================
1     Page header beyond the source length               OVERRUN
2     MAGIC, NCHK = 0, OLEN                              BAD_HEADER
3     Chunk header beyond the source length              OVERRUN
4     CLEN of 0 or over 32,768                           BAD_HEADER
5     A segment of the chunk beyond the source length    OVERRUN
6     Chunk lengths passing 65,536                       LEN_MISMATCH
7     Literal code description, then the token one:      OVERRUN, BAD_CODE, OVERRUN
      counts cut short, code not complete or over 256
      symbols, symbols cut short
8     For each token, its bits past the token stream     OVERRUN
9     OC = 15 with a match                               BAD_OFFSET
10    Literal run and match passing CLEN                 LEN_MISMATCH
11    Offset over 16,384, then offset before page start  BAD_OFFSET
12    Each literal of the run, its bits past its stream  OVERRUN
13    After the last chunk, lengths short of 65,536      LEN_MISMATCH
====  =================================================  ==========================

A chunk ends at the token that brings its output to CLEN, and the rest of its
streams is not decoded. A code description whose bytes pass the stated length
of its stream is treated as an overrun. The token table stores
``T = L + OC + lbits + mbits`` for the unusable class-15 symbols with a match
as well, which reaches 43 and fits the 6-bit field.

6.5 Content classes
-------------------

The reference set models the tiles of a streamed texture pool, 64 KB of
decoded content a page. Images are composed from a smooth gradient (a
bilinear 4 by 4 random grid), a repeated 32 by 32 detail tile (bricks, a
weave, or random texels), Gaussian noise, a quantization step of 4, and flat
rectangles that stand for atlas padding. The block formats use
bounding-box endpoints, and a block may take the encoding of its left or
upper neighbour or of one of the last 32 distinct blocks when its squared
error grows by at most the tolerance per texel, as rate-distortion tuned
texture encoders do. The classes are listed below.

================  =========  =================================================================================
Class             Tile       Content
================  =========  =================================================================================
``bc1``           512 x 256  BC1 blocks of 8 bytes, RGB565 endpoints, 2-bit indices, tolerance 60
``bc7``           256 x 256  BC7 mode 6 blocks of 16 bytes, 7-bit RGBA endpoints, 4-bit indices, tolerance 100
``bc5-normal``    256 x 256  BC5 blocks of 16 bytes, normal x and y from a height field, tolerance 20
``rgba8``         128 x 128  RGBA8 texels, opaque
``rgba8-normal``  128 x 128  RGBA8 normal map from a height field, opaque
``mask``          256 x 256  8-bit masks of soft-edged discs with noise inside, quantized to steps of 8
================  =========  =================================================================================

The pages, their seeds and their settings are listed below. Each page is
generated from ``numpy.random.default_rng(seed)``. Unless listed otherwise, an
image has a gradient weight of 0.8, brick detail at a weight of 0.3, noise of
0.02 on a scale of 0 to 1, two flat rectangles, and a height scale of 8 for
normal maps.

===================  ================  ====  ============================================
Page                 Class             Seed  Settings beyond the class
===================  ================  ====  ============================================
bc1-bricks           ``bc1``           101   Brick detail
bc1-weave            ``bc1``           102   Weave detail
bc1-atlas            ``bc1``           103   Brick detail, six flat rectangles
bc7-bricks           ``bc7``           201   Brick detail
bc7-weave            ``bc7``           202   Weave detail
bc7-atlas            ``bc7``           203   Brick detail, six flat rectangles
bc5-normal-bricks    ``bc5-normal``    301   Brick detail, height 3, four flat rectangles
bc5-normal-weave     ``bc5-normal``    302   Weave detail, height 8
rgba8-ui             ``rgba8``         401   Gradient only, six flat rectangles
rgba8-gradient       ``rgba8``         402   Gradient only, two flat rectangles
rgba8-noise          ``rgba8``         403   Random detail tile, noise 0.05
rgba8-normal-bricks  ``rgba8-normal``  501   Brick detail
rgba8-normal-weave   ``rgba8-normal``  502   Weave detail
mask-shapes          ``mask``          601   12 discs, radius 10 to 60, edge 4
mask-soft            ``mask``          602   12 discs, edge 12, noise 0.05
mask-dense           ``mask``          603   40 discs, radius 4 to 24
===================  ================  ====  ============================================

The content was tuned, with the format left as it is, until the ratio of the
set lay between 1.9:1 and 2.1:1.

6.6 Figures of the reference set
--------------------------------

The figures of each page are listed below. Bytes is the compressed length
with headers and padding, and Lit % the share of the 65,536 output bytes
that are literals. Output and Token are the two sides of the cycle model, and
B/cycle is 65,536 divided by the larger. Weights gives ``lambda_out`` and
``lambda_tok`` of the parse.

===================  ====  ======  =====  =====  ======  ======  ======  ======  =======  =======
Page                 Seed  Bytes   Ratio  Lit %  Tokens  Pieces  Output  Token   B/cycle  Weights
===================  ====  ======  =====  =====  ======  ======  ======  ======  =======  =======
bc1-bricks           101   48,256  1.36   68.6   2,414   2,824   48,337  5,348   1.36     64/0
bc1-weave            102   46,272  1.42   72.3   1,043   1,700   49,630  2,606   1.32     64/0
bc1-atlas            103   34,816  1.88   49.2   1,750   3,191   35,984  4,020   1.82     64/0
bc7-bricks           201   46,272  1.42   62.9   2,448   3,344   45,099  5,416   1.45     64/0
bc7-weave            202   46,016  1.42   63.6   2,161   3,104   45,307  4,842   1.45     64/0
bc7-atlas            203   30,528  2.15   41.5   1,490   3,496   31,244  3,500   2.10     64/0
bc5-normal-bricks    301   53,312  1.23   81.9   352     844     55,060  1,224   1.19     64/0
bc5-normal-weave     302   54,464  1.20   83.4   346     759     55,934  1,212   1.17     64/0
rgba8-ui             401   14,080  4.65   19.1   2,808   5,662   18,739  6,136   3.50     64/0
rgba8-gradient       402   22,592  2.90   27.1   5,610   7,571   25,852  11,740  2.54     64/0
rgba8-noise          403   31,104  2.11   55.7   2,969   3,922   40,945  6,458   1.60     64/0
rgba8-normal-bricks  501   25,920  2.53   11.2   8,464   9,220   17,085  17,448  3.76     64/64
rgba8-normal-weave   502   24,192  2.71   9.3    8,338   8,881   15,530  17,196  3.81     64/64
mask-shapes          601   11,968  5.48   8.8    3,672   6,582   12,896  7,864   5.08     0.25/0
mask-soft            602   18,368  3.57   12.8   5,336   7,293   16,247  11,192  4.03     8/0
mask-dense           603   11,648  5.63   10.5   2,713   5,809   13,205  5,946   4.96     0.25/0
===================  ====  ======  =====  =====  ======  ======  ======  ======  =======  =======

The figures of the whole set are below. Stream bits count the coded bits and
the code description at the head of each stream. The last two rows apply the
bound of section 6.7 at the set's mean costs.

=============================================  =========
Figure                                         Value
=============================================  =========
Decoded bytes                                  1,048,576
Compressed bytes, headers and padding          519,808
Compression ratio                              2.017:1
Literal share                                  42.4%
Tokens                                         51,914
Match pieces                                   74,202
Mean stream bits a literal                     7.0
Mean stream bits a token                       19.3
Mean headers and padding a page                390
Pages within 16,384 cycles                     3 of 16
Bytes a cycle, lowest page                     1.17
Bytes a cycle, mean of the pages               2.57
Bytes a cycle, whole set                       1.98
Largest page within the target at these costs  26,432
Lowest ratio within the target at these costs  2.48:1
=============================================  =========

The cycle weights of the parse are part of these figures. The model's
``python3 -m model.parse_weights`` encodes every page of the set again with
both weights at 0, so that the parse minimizes coded bits alone, and decodes
both images against the page. The set's figures both ways are below. Without
the weights no page meets 16,384 cycles, and the mask pages lose most,
because their matches at offsets below 16 then take several pieces each.

=====================================  ===============  ===========
Figure                                 Weights stepped  Weights 0/0
=====================================  ===============  ===========
Compressed bytes, headers and padding  519,808          516,096
Compression ratio                      2.017:1          2.032:1
Literal share                          42.4%            46.6%
Tokens                                 51,914           42,417
Match pieces                           74,202           126,514
Pages within 16,384 cycles             3 of 16          0 of 16
Sum of page times (cycles)             529,123          624,470
Bytes a cycle, whole set               1.98             1.68
=====================================  ===============  ===========

The match lengths of the set are distributed as below.

============  =======  =========  =============
Match length  Matches  % matches  % match bytes
============  =======  =========  =============
4 to 7        42,374   82.2       35.3
8 to 15       5,425    10.5       8.5
16 to 23      1,605    3.1        4.6
24 to 63      560      1.1        3.6
64 to 255     1,269    2.5        29.5
256 to 1,047  287      0.6        18.5
============  =======  =========  =============

The match offsets of the set are distributed as below.

===============  =======  =========  =============
Offset           Matches  % matches  % match bytes
===============  =======  =========  =============
1 to 15          4,986    9.7        4.8
16 to 63         3,581    7.0        17.0
64 to 255        3,799    7.4        5.0
256 to 1,023     11,269   21.9       23.7
1,024 to 4,095   11,887   23.1       27.4
4,096 to 16,384  15,998   31.1       22.1
===============  =======  =========  =============

6.7 Throughput at 2:1
---------------------

The reference set does not meet 4 bytes a cycle at 2:1. Only the three mask
pages meet 16,384 cycles, and the set as a whole decodes at 1.98 bytes a
cycle by the cycle model. The two RGBA8 normal maps reach 3.76 and 3.81 bytes
a cycle and are held by both sides at once. Every other page is held by the
output side, mostly by its literals. The block-compressed pages have 41% to
83% literals, because their endpoint and index bits rarely repeat exactly, and
they decode at 1.17 to 2.10 bytes a cycle.

The limit follows from the format and the lane. With two chunks a page that
meets 16,384 cycles has at most 7,932 tokens and at most 15,844 literals and
pieces, and every match takes at least one piece, so its literal share is
below 24%. Its compressed size is largest with 7,932 tokens and 7,912
literals. At the set's mean costs that is about 26,400 bytes, so a page needs
about 2.5:1 to reach 4 bytes a cycle. A set at 2:1 has most of its pages below
that ratio. Neither the format nor the set was changed to fit.

6.8 Test cases
--------------

``tests/cases`` holds the reference set (16 pages), a directed set (15 pages)
and an error set (18 error pages, each followed by a good page). Every good
page carries its cycle-model prediction in the index, so that the testbench
can compare its measured cycles with it. The contents and file formats are
described in the folder's own README.
