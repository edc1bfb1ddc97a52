.. ===========================================================================
.. specification.rst : design specification of Stonecrop-DCMP
.. ===========================================================================

=====================================
Stonecrop-DCMP design specification
=====================================

1. Design
=========

Stonecrop-DCMP decodes 64 KB texture pages, compressed in the LZ-plus-Huffman
format of the format document, from a 256-bit AXI4 read port into two 256-bit
fill ports of the adjacent texture cache slices. It is built from ``LANES``
identical lanes (``dcmp_lane``, hardened, instances ``u_lane0`` upwards),
each of which decodes one page at a time, and a top level (``dcmp_top``) that
dispatches pages, reads memory for all lanes and concentrates their output.
Every lane must sustain 4 bytes a cycle on the reference page set at 2:1.

The lane count ``LANES`` (6 to 8) was set once, after the first synthesis, to
bring the whole design nearest 232,000 cells. A lane synthesized to 38,978
cells and the top to 35,371 of its own at six lanes, so six lanes give about
269,000 cells, seven about 312,000 and eight about 354,000 (run 001 of the
run records). ``LANES`` is 6, and the block's target is 24 bytes a cycle at
900 MHz. The kit is ASAP7 with the automotive long-life grade applied
(section 6).

The planned size at six lanes, from the synthesis of the release run of
version 1.3 (run 013), is given below. It holds 36 SRAMs, six in each lane.

=====  ==========  =========  ===========  ===============
Level  Instances   Cells      Flip-flops   Cells in all
=====  ==========  =========  ===========  ===============
Lane   6           39,173     9,357        235,038
Top    1           46,651     13,471       46,651
Block                                      281,689
=====  ==========  =========  ===========  ===============

Both levels are larger than the plan's estimates of 27,000 and 16,000 cells
because of their registers. In release 1.0's synthesis the lane's fetch
unit held 5,133 of the flip-flops (the stream buffers and the headers
fetched ahead), the copy engine 859 and the table builder 588, and at the
top the concentrator held 8,703 (four lines of each lane and five beats of
each port) and the read manager 1,687. The kit's scan flip-flop has no
enable, so a register with an enable takes a 2:1 multiplexer (``AO32x1``)
beside its flip-flop: 8,493 of the lane's cells and 4,638 of the top's in
release 1.0. Nothing was added or taken out to reach a size.

The line credits and the token queue were raised after release 1.0
(sections 2.5 and 2.7). The top's 10,085 further cells are nearly all the
concentrator's two further lines of each lane: 2,040 flip-flops with their
enable multiplexers and the wider selection of each queue's head. The lane
gained 164 flip-flops, most of them in the token queue. The bypasses of
release 1.3 added no flip-flop, and 162 cells to the lane and 427 to the
top.

The ports, registers and handshakes are given in the interface document. The
compressed format, its error cases and its status codes are given in the
format document.

2. Lane
=======

2.1 Data flow
-------------

The lane units are listed below in data-flow order.

=================  ====================  ======================================================================
Unit               Module                Function
=================  ====================  ======================================================================
Bit-stream fetch   ``dcmp_fetch``        Page and chunk state, headers, read requests by credit, stream buffers
Aligners (3)       ``dcmp_aligner``      One 64-bit bit window for each of literal A, literal B and tokens
Table builder      ``dcmp_table_build``  Builds both lookup tables, four entries a write
Literal decoder    ``dcmp_lit_decode``   Streams A and B on the literal table in opposite cycles
Token decoder      ``dcmp_tok_decode``   Token lookup, one token every two cycles
Token sequencer    ``dcmp_token_seq``    Literal runs, match lengths and offsets into copy operations
Match-copy engine  ``dcmp_match_copy``   Four-bank history window, rotator, hazard compare, write queue
Line assembler     ``dcmp_line_asm``     Partial line in flops, completed lines to the window and the output
=================  ====================  ======================================================================

The lane's memories are listed below. Each is used through a wrapper
(``dcmp_sram_256x128``, ``dcmp_sram_256x64``). The macros have no write
mask, so only whole words are written.

==============  ===================  =====  ======================================================================================
Memory          Macro                Count  Content
==============  ===================  =====  ======================================================================================
History window  ``fakeram_256x128``  4      16 KB as 1,024 lines of 16 bytes, line ``n`` in bank ``n % 4``, word ``(n / 4) % 256``
Literal table   ``fakeram_256x64``   1      1,024 entries of 16 bits
Token table     ``fakeram_256x64``   1      1,024 entries of 16 bits
==============  ===================  =====  ======================================================================================

2.2 Fetch and stream buffers
----------------------------

The fetch unit holds the current page and one queued page. It reads the page
header and then each chunk header through the header stream, and for each
chunk it queues one segment (address and length) on each of the three data
streams. Each data stream is fetched as one continuous sequence of segments,
so the next chunk's segments are requested as soon as the current chunk's
are. At read latencies up to the 72 cycles for which the buffers are sized
(below), the start of the next chunk's code descriptions is then in the
buffers when its table build starts. A segment whose unused rest is longer
than its stream buffer holds its requester until the chunk ends, so the next
chunk's segments are then requested only at that end. The chunk's last
symbols can also wait for a burst of the rest that their 64-bit window
reaches. At read latencies up to 72 cycles such a chunk start takes at least
one read latency more than without the rest. At longer latencies every table
build can wait for reads, and the difference can be less than one read
latency. The header stream runs ahead in the same way into the next
chunk header and, once the current page's last chunk header is read, into the
queued page's header and chunk headers, and each data stream runs on into the
queued page's segments.

Every request is a 64-byte burst, and a stream asks for one only while its
buffer has 64 bytes free, counting beats outstanding. The buffers are below.
Their sizes follow from the peak rates and 72 cycles of read latency and
arbitration: one burst plus the peak rate times 72, rounded up to whole bursts.

=========  ======  ======  ===================================================
Stream     Number  Buffer  Peak rate
=========  ======  ======  ===================================================
Header     0       64 B    One header block a chunk
Literal A  1       128 B   10 bits every two cycles
Literal B  2       128 B   10 bits every two cycles
Tokens     3       192 B   Up to 42 bits every two cycles, about 20 on average
=========  ======  ======  ===================================================

Each aligner takes 64-bit words from its buffer and consumes exactly the words
of the current segment. At the end of a chunk each requester leaves the
chunk's segment, so a lane reads no more of the segment's rest than its stream
buffer holds. The aligner starts on the next segment at once and first drops
the words of the old one that are in its buffer or already requested, which
arrive in stream order ahead of the next segment's words. The next chunk and
the queued page wait for no read of the dropped rest. Bits past a segment's
stated length read as zero and are marked, and a symbol whose bits reach into
them is an overrun when it is used.

2.3 Table build
---------------

At the start of a chunk the table builder reads the literal code description
from the head of stream A and the token code description from the head of the
token stream, and builds both tables at once, one 64-bit word (four entries)
a cycle on each table SRAM. It first reads the ten counts and checks that the
code is complete (format, section 3). Each cycle it then takes up to four
symbols from the aligner's window, since a word holds one symbol of up to 8
bits, two of 9 bits, or any mix of 9 and 10 bits in ascending length. A build
takes 256 cycles of writes plus about 4 of set-up, and the coded bits start at
the byte after each description. The builder's clock is gated off outside
builds.

2.4 Symbol loop
---------------

The symbol loop takes two cycles per symbol per stream. In the first cycle the
table word is read and one of its four entries is selected by the two low peek
bits. In the second cycle the bit pointer is advanced by the entry's length
(for a token, its total bits), and the next 10 peek bits are extracted from
the 64-bit window to address the table. Literal streams A and B address the
literal table in opposite cycles, so the lane decodes one literal a cycle. The
token decoder runs the same loop on its own table. Each decoder writes into a
FIFO of four entries and stops while it is full, unless its head is popped
in that cycle, so the sequencer and the copy engine are decoupled from the
loops. A token entry in the FIFO holds the
symbol, its total bits ``T`` and the first 42 bits of the window at the token.

2.5 Token sequencer
-------------------

The sequencer decodes a token's extra bits, takes its literal run from the
literal FIFOs (A and B alternately, starting with A in each chunk) and then
splits its match into pieces. A piece is ``min(16, offset, remaining)``
bytes, so a match at an offset below 16 takes more pieces. It issues one
operation a cycle to the copy engine: one literal or one piece. It keeps the
chunk's and the page's output counts, checks each offset against 16,384 and
the page position, checks that no token passes the chunk's length, and signals
the end of the chunk after the operation that reaches it.

Decoded tokens wait in a queue of eight entries ahead of the current token,
so that the token decoder keeps running while a long match is split into
pieces. A decoded token that finds the queue empty and the current token
finished becomes the current token in the same cycle. The literals of a
token's run are popped from the literal FIFOs from the cycle in which the
token is decoded, and a literal that arrives while the sequencer's literal
queue is empty is issued in the cycle of its arrival. The count of
literals still owed to the queued and current tokens has 12 bits, because
nine tokens can owe up to 261 literals each. An operation that completes a
line is issued only while a line is free (section 2.7).

2.6 Match copy
--------------

The copy path has three stages.

1. Source: the source position ``pos - offset``, the lines ``S`` and
   ``S + 1`` that the piece's source bytes span, their banks and addresses,
   and the hazard compare. A source line comes from flops exactly when it is
   not yet written, that is, when ``S`` is at or after the oldest unwritten
   line, which covers the write queue, the partial line and the pieces still
   in the pipeline. Otherwise it is read from its bank.
2. Read: the two banks are read and the 256 bits are registered.
3. Merge: the two lines are chosen by line number from the SRAM data, the
   write queue or the partial line, rotated by ``offset % 16`` to the output
   byte positions, and merged into the partial line.

A completed line enters a write queue of three lines in flops, which is
written oldest first into its bank. The oldest line is written in a cycle
in which no piece in the source stage reads its bank or marks it as a flop
source and the piece in the read stage has not marked it. A queued line
that a piece in flight has marked stays in the queue until that piece has
passed the merge stage. Two rules hold a piece in the source stage for a
cycle, so that the queue never holds four lines.

1. When the queue is full and a line arrives, the oldest line is written in
   that cycle whatever the source stage reads, and a piece that reads that
   line's bank or marks that line is held.
2. A piece that would mark the oldest queued line, or the line after it, is
   held when the next cycle may find the queue full with a line arriving,
   that is, when the piece in the read stage completes a line and the queue
   is full, or holds two lines and takes a third.

The second rule looks one cycle ahead because a mark lasts two cycles, in
the source and the read stage. Without it, 16-byte pieces at offset 51 from
a line boundary keep a line queued for four cycles, and the queue overflows
while its oldest line is marked by the piece one stage later. A bank read
lasts one cycle and gives way to the write in the cycle in which the queue
must drain, so the first rule needs no look-ahead. Both rules can hold a
match at an offset of 16 or more below one line a cycle, as at offset 51
from a line boundary. A piece marks only the lines that it reads from
flops, so a piece takes one cycle in each stage whether its source bytes
lie in one line or span two, and the alignment of a match's source changes
its cycles only through these two rules. The engine's clock is gated off while no page is
active.

2.7 Line assembler
------------------

The line assembler holds the partial line in flops. A literal or piece that
completes the line sends it to the write queue and to the output, and the
bytes beyond it start the next line. Lines leave on the ``ln_`` port by
credit, with their destination address and fill port. The page's last line
carries ``ln_last``. After an abort the assembler drops the partial line and
sends one status line, whose address is the page's destination address. An
abort can come before the page's first chunk, for example on a bad page
header, so the destination and port are taken from the fetch unit's page
slot and not only at a chunk start.

The lane holds ``LINE_CREDITS`` line credits, 6 in the built design, one for
each entry of its line queue in the concentrator (section 3). The parameter
is given at ``dcmp_top``, and the lane, which is hardened without parameter
overrides, has the same value as its default. Every line or status line sent
spends a credit, and every ``ln_credit`` returns one. The sequencer reserves
a line when it issues an operation that completes one, so that no line waits
for a credit inside the copy pipeline, and the free lines are the credits
held less the lines reserved and not yet sent. A credit returned by
``ln_credit`` counts as free in the cycle of its return. An abort reaches
the copy half only once the copy pipeline holds no operation (section 2.8),
so no reserved line is lost. Whenever the copy pipeline holds no
operation the free lines equal the credits held, which an assertion in the
line assembler checks, and once the concentrator has returned every credit
both equal ``LINE_CREDITS``.

The credit count was chosen by the cells that each cycle saved costs. The
figures below come from the cycles run and from synthesis of both levels
with ``LINE_CREDITS`` at each count and the token queue of eight, except at
four credits, which is release 1.0 with a token queue of four. Cycles are
summed over the 16 pages of the reference set, and cells over six lanes and
the top. They were measured before the early request of section 3 and the
token and literal bypasses of section 2.5, which take the set at six credits
to 540,181 cycles with 2 pages outside 5%.

=======  =========  =========  ==========  ================  ===================
Credits  Top cells  All cells  Set cycles  Pages outside 5%  Cells a cycle saved
=======  =========  =========  ==========  ================  ===================
4        36,139     269,917    563,213     9                 --
6        46,316     280,382    544,271     6                 0.55
8        53,971     288,865    540,566     2                 0.84
12       67,701     302,409    537,065     2                 1.24
=======  =========  =========  ==========  ================  ===================

Each credit beyond six adds 3,400 to 4,100 cells to the top and saves about
2,000 cycles or fewer. Sign-off's size check allows the top 1.5 times its
planned 32,000 cells, and six credits are the most that pass it (45,390
cells counted at six, 48,776 at seven).

2.8 Abort
---------

On an error the lane stops decoding, keeps its queued page command, waits
until every read beat that it has outstanding has arrived and every operation
already issued has left the copy pipeline, discards those beats and any
headers or stream data fetched for the queued page, sends the status line and
frees the page slot. Every data line decoded before the error is therefore
sent ahead of the status line. The queued page then starts from its page
header, which is fetched again. A lane never has beats outstanding when it
frees a slot after an abort, so a stale beat cannot reach the next page. A
page whose last line leaves while the lane drains, the last cycle of the
drain included, had every byte that it used and ends good, with no status
line after its last line.

2.9 Cycle model
---------------

A page's decode time is set by the slower of two sides.

* Output side: one cycle for each literal, one for each match piece, 260 for
  each chunk's table build, and 20 for the page start.
* Token side: two cycles for each token, and 260 for each chunk's table build.

At 4 bytes a cycle a 64 KB page has 16,384 cycles, so with two chunks it can
hold at most about 7,900 tokens and about 15,800 literals and pieces. The
reference model computes both sides for every page of the reference set
(section 7).

Every page of the reference set must decode within 5% of its predicted
cycles, above or below, as the testbench's workload run measures it. Other
pages are not held to the cycle model. The margin is for what the model
leaves out: about 200 cycles of read latency before an idle lane's first
table build (three round trips at 64 cycles, 1.6% of the shortest
prediction), the filling of the decoders' FIFOs and of
the sequencer and copy pipelines at each chunk start, and the path from the
line assembler to the fill port. The margin was not sized for two further
waits that the model leaves out: a piece that completes a line waits while
no line is free (section 2.7), and the source stage holds a piece under the
write queue's rules (section 2.6). Nor was it sized for a page whose slower
side changes from one chunk to the next, which the page-wide maximum hides.
The larger sides of the two chunks of rgba8-normal-bricks add up to 4.4%
over the page's prediction, and the lane holds only 15 tokens ahead of the
copy engine to carry the token side through the chunk's output-bound
stretches.

2.10 Idle clock gating
----------------------

With ``CTRL.GATE_EN`` set, the decode half's clock stops while the lane holds
no page and has no beat outstanding. The input registers, the page slots, the
credit and beat counters and the reset pipeline stay on the free clock, so a
page command or a read beat is never lost. The gate opens in the cycle in
which the registered page command sets a slot, and the first gated flip-flop
that reacts does so one edge later. The copy half's own gates close whenever
no page is active, whatever ``GATE_EN`` holds.

2.11 Interface between decode and copy
--------------------------------------

The decode half of the lane (fetch, aligners, table builder, decoders) and
its copy half (sequencer, copy engine, line assembler) meet at the signals
below, all registered at their source and all in ``clk_core``.

=============  ====  =====  =====================================================================
Signal         From  Width  Meaning
=============  ====  =====  =====================================================================
lit_a_valid    dec   1      Literal FIFO A holds an entry
lit_a_data     dec   8      Its byte
lit_a_over     dec   1      Its bits pass the end of stream A
lit_a_pop      copy  1      Take the entry (only while valid)
lit_b_*        --    --     The same for stream B
tok_valid      dec   1      Token FIFO holds an entry
tok_sym        dec   8      Token symbol
tok_total      dec   6      Total bits ``T``, code and extra bits
tok_bits       dec   42     First 42 bits of the window at the token, bit 41 read first
tok_over       dec   1      Its bits pass the end of the token stream
tok_pop        copy  1      Take the entry (only while valid)
chunk_start    dec   1      Pulse: the chunk's tables are built and its decoders run
chunk_len      dec   16     ``CLEN`` of that chunk (1 to 32,768)
chunk_first    dec   1      With ``chunk_start``: first chunk of a page, position restarts at 0
chunk_last     dec   1      With ``chunk_start``: last chunk of the page
page_dst       dec   40     Destination address of the current page, held until ``page_end``
page_port      dec   1      Fill port of the current page, held until ``page_end``
chunk_done     copy  1      Pulse: the chunk's last operation is issued, nothing more is popped
copy_err       copy  1      Pulse: the copy half found an error and holds, with ``copy_err_code``
copy_err_code  copy  3      BAD_OFFSET, LEN_MISMATCH or OVERRUN
halt           dec   1      Pulse: the decode half has ended the page; the copy half stops issuing and popping
abort          dec   1      Pulse: drop the page and send a status line, with ``abort_status``
abort_status   dec   3      Status code of the page
page_end       copy  1      Pulse: the page's last line or its status line has left on ``ln_``
=============  ====  =====  =====================================================================

After ``chunk_done`` the decode half flushes its loops and FIFOs, moves every
aligner to its next segment and builds the next chunk's tables before the next
``chunk_start``. After ``copy_err`` the copy half issues nothing until
``abort``. The decode half never aborts a page whose last chunk has brought it
to 65,536 bytes, sends the next page's first ``chunk_start`` only after
``page_end``, and ignores a pop in the cycle of an abort. When the decode
half ends a page on an error, it sends ``halt`` in the next cycle, one cycle
before its symbol FIFOs empty: the copy half then clears its queues and issues
and pops nothing more, so a pop already registered still finds its entry and
none meets an emptied FIFO. A page halted in this way ends with its error
status, never with ``ln_last`` and good status. ``ln_last`` is sent
only when the last chunk reaches 65,536 bytes, so a page whose chunks end
short is ended by the decode half's LEN_MISMATCH abort. The decode half
sends ``abort`` for its own errors and for ``copy_err``, in decoding order,
and frees the page slot after ``page_end``. A good page's slot does not wait
for the dropped words of its streams (section 2.2), and after an abort
``page_end`` comes only once no read beat is outstanding. At a page start the
write queue is empty and the window's old lines are never read, because no
offset may reach before the page start.

3. Top
======

The top units are listed below.

=================  =====================  ============================================================================================================
Unit               Module                 Function
=================  =====================  ============================================================================================================
Page dispatcher    ``dcmp_dispatch``      Descriptor queue of four, gives each page to a ready lane in round-robin order
AXI4 read manager  ``dcmp_axi_read``      Request queue of two a lane, round-robin grant, beats returned on a shared 256-bit bus
Concentrator       ``dcmp_concentrator``  Line queue of ``LINE_CREDITS`` lines a lane, pairs lines into 32-byte beats, arbitrates onto the page's port
APB registers      ``dcmp_apb_regs``      APB bridge in ``pclk``, register file in ``clk_core``, four-phase handshake
=================  =====================  ============================================================================================================

The dispatcher gives the oldest descriptor to the next lane in round-robin
order that holds no page, or, if every lane holds one, to the next that holds
one page. It gives a page only to a lane whose ``pg_ready`` is high.

The concentrator pairs lines ``2k`` and ``2k+1`` of a page into beat ``k``.
A lane requests its port in the cycle in which line ``2k`` enters the pair
register when line ``2k+1`` is already queued and is not a status line, and
its beat is taken in the next cycle, so a lane is drained at one beat every
two cycles. A status line from a lane empties that lane's pair register and
becomes one status beat. Each port takes one beat a cycle, chosen
round-robin among the lanes whose next beat goes to it. After a core reset
every round robin of the top starts at lane 0.

4. Clocks and modes
===================

The clocks are ``clk_core`` at 900 MHz (1.111 ns) and ``pclk`` at 100 MHz,
which are asynchronous. The modes are ``func`` and ``shift``. In ``shift``
both clocks run at 100 MHz, ``scan_en`` and ``scan_mode`` are 1, and chains
never mix clocks. Uncertainty is 33 ps for setup and 8 ps for hold in both
modes.

Each clock-domain crossing is a wrapped two-flop synchronizer (``dcmp_sync``)
or data held stable by a synchronized handshake, with a maximum delay of one
``clk_core`` period. The crossings are listed below.

==================================  ==================  ===================================
Signal                              Scheme              Direction
==================================  ==================  ===================================
APB request level                   Synchronizer        ``pclk`` to ``clk_core``
APB address, write data and strobe  Held by handshake   ``pclk`` to ``clk_core``
APB acknowledge level               Synchronizer        ``clk_core`` to ``pclk``
APB read data and error             Held by handshake   ``clk_core`` to ``pclk``
Interrupt level                     Synchronizer        ``clk_core`` to ``pclk``
``presetn`` release                 Reset synchronizer  into ``clk_core`` for the core half
``rst_core_n`` release              Reset synchronizer  into ``clk_core``
``presetn`` release                 Reset synchronizer  into ``pclk``
==================================  ==================  ===================================

5. Resets
=========

Resets are asserted asynchronously and released through a reset synchronizer
(``dcmp_reset_sync``). Inside ``clk_core`` the reset is synchronous and
pipelined to the lanes, because ASAP7 has no scan flip-flop with an
asynchronous reset. Every clock gate is forced open while its stage is in
reset, so that the synchronous reset reaches the flip-flops behind it. The
valid and ready outputs of every port are forced inactive by the reset
synchronizer's output from the first edge of a reset, and stay inactive until
the last reset stage behind the port has released. Each lane reports
``pg_ready`` once its own reset has ended, and the dispatcher gives pages only
to ready lanes. The reset pipeline and the minimum reset lengths are given in
the interface document (section 5).

6. Grade, floorplan and physical plan
=====================================

6.1 Grade
---------

The automotive long-life grade is applied to the stock kit by one script
(``constraints/grade.tcl``), which every SDC sources and which only tightens.
The derates are listed below. Each sits on top of the 5% OCV that is applied
early and late to every cell and net. In sign-off one corner is loaded at a
time, so the derates are exact. In multi-corner flow sessions the larger of
the loaded corners' derates is used. The SRAM views are typical only and get
10%, so figures that rest on them are estimates.

==================  ======  ===================  ===========
Derate              Corner  Applies to           Late value
==================  ======  ===================  ===========
OCV                 All     Cells and nets       1.05
Aging, setup        SS      Every cell delay     1.05 x 1.05
Aging, hold         FF      Capture-clock cells  1.05 x 1.03
Typical-only views  All     SRAM macros          1.10
==================  ======  ===================  ===========

Maximum transition is 80 ps on data nets and 50 ps on clock nets.

6.2 Lane floorplan
------------------

Utilization counts standard cells and macros over the core, at the
floorplan, before scan, clock tree and repair. The first synthesis gave
5,613.9 um2 of cells, and the six macros take 7,022.4 um2, so 56% needs a
core of 22,565 um2. At 1.4:1, with a 2.16 um margin, the core is 178.416 by
126.36 um (468 rows, 22,544.6 um2) and the die 182.736 by 130.680 um.

This outline, 23,879.9 um2, was frozen at RTL freeze as the outline goal of
at most 23,880 um2. The floorplan derives the outline from the synthesized
area as above and caps it at the goal, so that later RTL fills the same
outline more densely. With six line credits the cells take 5,685.9 um2 and
the floorplan's utilization is 56.4%.

The six SRAMs stand on the south edge, away from the pins. Both table SRAMs
are stacked at the west end, pins facing east, beside the aligners and
decoders, so that the second cycle of the symbol loop is short. The four
window banks follow in facing pairs, so that the rotator and hazard logic
stand in the 31.6 um channels between them. Every signal pin is on the north
edge on M5, grouped by prefix, with ``clk_core`` at its middle.

6.3 Top floorplan
-----------------

The six lanes stand in two rows of three, landscape, at a pitch of 190.512
um, which leaves channels of 7.776 um. Placement is blocked in the channels,
since their rows would be shorter than the tap rule allows. The north row is
mirrored (MX), so that both rows' pin edges face the spine, and the rows
reach the core's north and south edges. The die is the outline goal of
228,550 um2 at 2:1, 676.080 by 338.040 um. Three lanes a row are 563.76 um
wide, so the outline leaves a west column of 108 um beside the rows. The
regions are derived as below.

===========  ======================  ======================================================================
Region       Size                    Derivation
===========  ======================  ======================================================================
Lane rows    2 x 130.68 um           The lane's outline
Spine        72.36 um                What the rows leave, 1,738 wires at the busiest cut (70% of M4 and M6)
West column  108.0 um wide           The 2:1 outline's width less the rows
North strip  4.86 um of the column   AXI boundary registers, 144 um2 of cells
South strip  52.92 um of the column  Fill-port boundary registers, 1,566 um2 of cells
===========  ======================  ======================================================================

The strips stand at the north and south ends of the west column, and the
column between them holds the APB registers, the descriptor queue and the
west pins. No net of the top crosses a row of lanes, where no repeater can
stand: a strip net runs along the spine to the column and north or south
inside it. The margins between the rows and the die's north and south edges
are closed to M2, M4 and M6. The busiest cut counts every strip port bit and
the AXI read data once more as the read bus, so its share is an upper bound.
AXI pins are on the north edge and fill-port pins on the south edge, both
over the west column, and descriptors, APB, clocks, resets and scan on the
west edge, with ``clk_core`` at the height of the spine. Each pin stands at
the place that the routed top of release 1.3 gave it, beside the registers
that it reaches, and later builds keep that pin map, so that chip
integration sees one map while the cells change.

6.4 Layers and power
--------------------

Signals route on M1 to M6 in the lane and on M1 to M7 at the top, and M8 and
M9 carry power at the top. The lane's grid ends in M6 straps, which are its
power pins. The top's M8 and M9 mesh reaches the lanes through M7. Every
clock net above the leaf buffers routes on M5 and M6 in the lane and on M6
and M7 at the top.

The top's tree above the leaves is drawn by script from the floorplan. A
trunk of strong buffers runs from ``clk_core`` along the spine, 10.8 um
north of its centre line, to the centre of a binary tree of branches on
that line. The branches end in four taps, one under each column of lanes at
the lanes' clock pins and one a lane pitch further west, which takes the
west column's registers. Every tap lies the same length of wire and the same
number of buffers from the centre, and no span between buffers exceeds 85
um. A column's tap drives a buffer for each of its two lanes and the root of
the tree below it, which the tree builder builds over the registers of the
column's part of the spine. Once the trees stand, buffers ahead of each tap's
tree and slower cells in them bring every tap's registers to the later of
the latest tap's mean arrival and the middle of the lanes' flip-flops at
SS. Each lane's clock pin then leads the top's registers by the lane's own
tree delay, from the lane's timing view.

The top's tree is built on the placement's estimate, which read the longest
tree nets up to 11 ps faster than the extracted layout. After routing, every
clock net above the leaves whose slew at SS passes 44 ps on the extracted
layout gets a buffer halfway to its loads. A net whose loads are four or more,
or spread over more than 40 um, gets one buffer for each half of its loads
instead, since a single buffer between two far loads still drives both. The
layout is extracted again before the last repair. The 6 ps under the 50 ps
limit are kept for the nets that this step routes again.

The top's data nets are repaired to 75% of their 80 ps limit, 60 ps, both on
the flow's estimates before routing, since sign-off's extraction read the
spine's long wires up to 22 ps slower than those, and in the last repair on the
extracted routed layout, where any data pin over 60 ps at SS starts the repair.
The 20 ps kept there are for the nets that the repair routes again, which only
the final extraction reads, and for a rebuild. Before the last repair held that
margin it repaired only against the limit, and a repair buffer on the
``scan_mode`` net in the spine read 74.8 ps at SS in sign-off (release 1.5).
The lane's data nets are repaired against the limit alone.

Static IR drop is at most 1% in the lane and 2% at the
top, 3% in total per rail. For IR analysis each 256x128 macro is budgeted at
2.0 mW and each 256x64 at 1.2 mW.

7. Reference model and page set
===============================

The reference model (``model/``) holds the encoder, the decoder, the cycle
model and the generator of the reference page set. Its figures are recorded
in section 6 of the verification document.
