.. ===========================================================================
.. interface.rst : ports, registers and protocols
.. ===========================================================================

================================
Stonecrop-DCMP interface
================================

``dcmp_top`` takes page descriptors on one port, reads the compressed pages
through a 256-bit AXI4 read manager and delivers the decoded pages on two
256-bit fill ports. Software controls it through APB registers in their own
clock. The rules below give what is seen at every port and register, and the
outcome wherever two requests meet on one address or resource, or state that
the order is free. The Run column of each table names the testbench run that
checks the rule, by its ``+test`` plusarg at the default seed. Rules that no
run checks are listed in section 6.

1. Top-level ports
==================

``dcmp_top`` has the ports below. Every port is synchronous to ``clk_core``
except the APB port and ``irq``, which are synchronous to ``pclk``. Widths
use the parameter ``LANES`` (6 to 8, default and built value 6). The
parameter ``LINE_CREDITS`` (default and built value 6) gives the line
credits of every lane and the depth of each lane's line queue in the
concentrator (section 4).

=============  ===  =======  ====================================================================
Port           Dir  Width    Function
=============  ===  =======  ====================================================================
clk_core       in   1        Core clock, 900 MHz
rst_core_n     in   1        Core reset, asserted low, asynchronous assertion
pclk           in   1        APB clock, 100 MHz, asynchronous to clk_core
presetn        in   1        APB reset, asserted low, asynchronous assertion
desc_valid     in   1        Descriptor offered
desc_ready     out  1        Descriptor taken when both are high
desc_src       in   40       Source address of the compressed page, bits 5:0 zero (ignored)
desc_len       in   20       Compressed length in bytes
desc_dst       in   40       Destination address of the decoded page, bits 5:0 zero (not checked)
desc_port      in   1        Fill port that receives the page
m_axi_arvalid  out  1        AXI4 AR channel
m_axi_arready  in   1
m_axi_araddr   out  40       64-byte aligned
m_axi_arid     out  5        ``{lane[2:0], stream[1:0]}``
m_axi_arlen    out  8        Always 1 (two beats)
m_axi_arsize   out  3        Always 5 (32 bytes)
m_axi_arburst  out  2        Always INCR
m_axi_rvalid   in   1        AXI4 R channel
m_axi_rready   out  1        High whenever the ports are open (section 5)
m_axi_rdata    in   256
m_axi_rid      in   5
m_axi_rresp    in   2        Any value but OKAY, EXOKAY included, is a read error
m_axi_rlast    in   1        Ignored, every burst has two beats
fill0_valid    out  1        Fill port 0 (fill1 alike)
fill0_ready    in   1
fill0_data     out  256      32 bytes, byte 0 in bits 7:0, zero on a status beat
fill0_addr     out  40       Address of the beat, 32-byte aligned
fill0_last     out  1        Last beat of a page, data or status
fill0_status   out  3        Page status on the last beat, else 0
apb_psel       in   1        APB4 subordinate, an access starts on psel
apb_penable    in   1        Not read
apb_pwrite     in   1
apb_paddr      in   12       Bits 1:0 ignored
apb_pwdata     in   32
apb_pstrb      in   4        Bits 0 and 1 read, bits 2 and 3 ignored
apb_pprot      in   3        Ignored
apb_prdata     out  32
apb_pready     out  1        Never high in the setup phase
apb_pslverr    out  1
irq            out  1        Level interrupt, ``pclk`` domain
scan_en        in   1        Scan shift enable
scan_mode      in   1        Scan mode, forces clock gates and reset bypass
scan_in        in   LANES+2  Scan chain inputs
scan_out       out  LANES+2  Scan chain outputs
=============  ===  =======  ====================================================================

Every functional ``clk_core`` input goes straight into a flip-flop, except
``m_axi_arready``, ``fill0_ready`` and ``fill1_ready``, which enable the
output register of their channel directly, so that a channel moves in the
cycle of its handshake. The APB inputs feed the bridge's start logic in
``pclk``.

Scan chain ``k`` for ``k < LANES`` runs through the top's own ``clk_core``
flip-flops and then through the chains of lane ``k``. Chain ``LANES`` holds
the remaining ``clk_core`` flip-flops of the top, and chain ``LANES+1`` the
``pclk`` flip-flops. In the RTL the scan outputs are driven low, and the
chains are stitched after placement.

2. Transfers at the top
=======================

2.1 Descriptors
---------------

A descriptor is taken in a cycle where ``desc_valid`` and ``desc_ready`` are
both high, and its fields are sampled in that cycle only. ``desc_ready``
never depends on ``desc_valid``. It is registered, and is high in the next
cycle while ``CTRL.ENABLE`` is set, the ports are open and the queue of four
can hold every descriptor that may still arrive: those queued, one taken in
the last cycle, one in the current cycle if ``desc_ready`` is high in it, and
one in the next cycle. It is therefore low while four descriptors are queued,
and high in every other cycle while three are. A descriptor offered while
``desc_ready`` is low is not taken and has no effect. It is taken in the
first cycle in which ``desc_ready`` is high, if it is still offered, so no
descriptor is lost or taken twice.

Descriptors leave the queue in the order taken. Each goes to a lane whose
``LANE_MASK`` bit is set and which is out of reset, in round-robin order
among the lanes that hold no page, or, if none does, among those that hold
one. After a core reset every round robin of the top starts at lane 0. A
lane holds at most two pages, so with every lane holding two and the
queue full the block holds ``2 x LANES + 4`` pages (16 at six lanes), and
``desc_ready`` stays low until a lane ends a page. Pages end in any order.
Every read of a page lies within ``desc_len`` rounded up to 64 bytes from
``desc_src``, and a page whose headers or streams pass that length ends with
OVERRUN (format, section 6).

The outcomes where descriptors meet a full queue or a choice of lanes are
below.

============================  =============================================================  =====================
Case                          Outcome                                                        Run
============================  =============================================================  =====================
Descriptor offered with the   Not taken. ``desc_ready`` stays low until a lane ends a page   ``backpressure``
queue full                    and the queue has room, and the descriptor is taken in the
                              first cycle after
Every lane holding two pages  Exactly ``2 x LANES + 4`` descriptors taken, ``STATUS`` shows  ``backpressure``
                              queue depth 4, every lane holding a page and ``BUSY``
Descriptor offered with       Not taken, ``desc_ready`` low                                  ``apb``
``CTRL.ENABLE`` clear
Several lanes free for one    Round robin among the lanes holding no page, then among those  ``errors``, ``lanes``
descriptor                    holding one
Lane with its ``LANE_MASK``   Receives no new page                                           ``apb``
bit clear
============================  =============================================================  =====================

2.2 AXI4 reads
--------------

Every read is a two-beat INCR burst of 32-byte beats aligned to 64 bytes, so
no burst crosses a 4 KB boundary. ``m_axi_arid`` carries the lane number and
the stream number (0 header, 1 literal A, 2 literal B, 3 tokens). A stream
asks for a burst only when its buffer has room for it, counting beats still
outstanding, so the bursts outstanding are at most one for the header
stream, two for each literal stream and three for the token stream, eight a
lane. ``m_axi_arvalid``, ``m_axi_araddr`` and ``m_axi_arid`` stay unchanged
from the cycle in which ``m_axi_arvalid`` rises until ``m_axi_arready`` is
sampled high, except at a core reset (section 5). When several lanes
request, the read manager grants them in round-robin order, one lane at most
every other cycle. Three granted requests can wait for the AR channel, so
with ``m_axi_arready`` high it issues three requests in every five cycles.

``m_axi_rready`` is high whenever the ports are open, because a lane
requests only what its buffers can hold. The fabric must return the beats of
one ID in request order and exactly two beats a burst, since ``m_axi_rlast``
is not read. Beats of different IDs may be interleaved and reordered beat by
beat in any way. A beat whose ID has no burst outstanding breaks this
interface, and its outcome is not defined. A beat with ``m_axi_rresp`` other
than OKAY is a read error (section 2.4).

The outcomes where reads meet are below.

============================  ==================================================  ===========================
Case                          Outcome                                             Run
============================  ==================================================  ===========================
R beats of different IDs      Taken in any order. Every page decodes to the same  ``directed``, ``errors``,
interleaved or reordered      bytes                                               ``faults``, ``read_errors``
Several lanes request         Granted in round-robin order, one lane at most      ``workload``
                              every other cycle. With ``m_axi_arready`` high,
                              three requests issued in every five cycles
``m_axi_arready`` low         The request is held unchanged until it is taken     ``directed``, ``errors``,
                                                                                  ``backpressure``
============================  ==================================================  ===========================

2.3 Fill ports
--------------

A beat is transferred in a cycle where ``fillN_valid`` and ``fillN_ready``
are both high. Once ``fillN_valid`` is high, it and the beat stay unchanged
until the beat is taken, except at a core reset. Every page goes to the port
that its descriptor names. Within a page, data beats leave in ascending
address order, 2,048 beats of 32 bytes from ``desc_dst``, and the last
carries ``fillN_last = 1`` and status 0. A lane sends its pages one after
the other, so the beats of two pages of one lane never interleave. When
they go to different ports, the next page's first beat can leave while up to
five beats of the page ahead still wait at the other port. Pages of
different lanes that share a port interleave beat by beat, in an order that
is free. Each port takes one beat a cycle, chosen round-robin among the
lanes whose next beat goes to it.

The concentrator holds ``LINE_CREDITS`` lines of each lane in its queue and
one more in the lane's pair register, seven at the built value, and five
beats of each port. When a port is stalled, every lane whose next line goes
to it stops once these are full, and so do its decoders and its reads, while
the beats already requested are still taken. A lane stopped in this way also
holds back its later pages, whichever port they go to. Nothing is dropped,
and every page continues in order when the port takes beats again.

The outcomes where pages meet on the ports are below.

==============================  ============================================================  ================
Case                            Outcome                                                       Run
==============================  ============================================================  ================
One port stalled, the other     Pages on the ready port finish. Only the lanes whose next     ``backpressure``
ready                           line goes to the stalled port wait
Both ports stalled              Lanes stop as above, ``2 x LANES + 4`` descriptors are taken  ``backpressure``
                                and ``desc_ready`` stays low. Every page completes in order
                                once the ports take beats again
Two lanes offer beats to one    One beat a cycle in round-robin order. Order between pages    ``workload``,
port in one cycle               free, ascending within a page                                 ``directed``
Pages of two lanes end on both  Each port sends its own last beat. Both pages are counted     none (section 6)
ports in one cycle              (section 3.4)
``fillN_ready`` low with a      ``fillN_valid`` and the beat stay unchanged until taken       none (section 6)
beat offered
==============================  ============================================================  ================

2.4 Page end and errors
-----------------------

A page that ends with an error sends the data beats of the bytes decoded
before its error, in ascending order from ``desc_dst``, at most 2,048 of
them (all 2,048, the last not marked last, when the error is found after the
page's 65,536 bytes), and then one status beat: ``fillN_last = 1``, the error
status (format, section 6), ``fillN_addr`` equal to the page's ``desc_dst``
and data 0. A lane that aborts leaves no half beat behind: a line waiting for
its pair is dropped.

A read error on a beat of the page that a lane decodes ends that page with
BUS_ERROR after the lane's drain, in which every beat that the lane has
outstanding arrives and every operation already issued leaves the copy
pipeline. The beats arriving in the meantime are taken and dropped. A read
error on a beat of the page queued behind it (its headers or stream data,
read ahead) ends that page with BUS_ERROR when it starts, without reading it
again, and the page ahead is not affected. If the page ahead aborts instead,
the queued page's read-ahead is discarded with its errors, and the page
starts again from its header. A read error that arrives after the lane has
issued the page's last literal or match piece to its copy engine leaves the
page good. One that arrives in the cycles in which that last operation is
issued can end the page either way: good, with its 2,048 data beats, or with
BUS_ERROR after fewer. It ends good when the operation is issued before the
lane stops decoding. Both outcomes are allowed, and every data beat sent is
correct in both.

A page counts as ended for the registers (``PAGE_DONE``, ``PAGE_ERROR``,
the counters, ``LAST_ERROR`` and the lane bits of ``STATUS``) when its last
line or its status line has left its lane for the concentrator. That can
come before its fill port has taken its last beat, when the port is
stalled. A page has reached its cache slice only when its last beat has been
taken. ``STATUS.BUSY`` stays high until the concentrator is empty.

The outcomes of read errors are below.

=============================  ==========================================================  ================
Case                           Outcome                                                     Run
=============================  ==========================================================  ================
Read error on any stream of    BUS_ERROR after the lane's drain, data correct up to the    ``errors``,
the page being decoded         error, next page on the lane correct                        ``read_errors``
Read error on the header of a  That page ends with BUS_ERROR, the page ahead ends good.    ``faults``
queued page                    If the page ahead aborts, the error is discarded with the
                               read-ahead and the page starts again from its header
Read error on a later chunk    BUS_ERROR                                                   ``faults``
header in mid page
Abort with the full read       No beat of the aborted page reaches the next page on the    ``errors``
credit out at 64 cycles of     lane
latency
Read error in the cycles in    BUS_ERROR after the beats of the operations issued if the   ``drain``
which the page's last          lane stops decoding before the last one issues, good with
operation is issued            2,048 data beats otherwise
=============================  ==========================================================  ================

3. Registers
============

3.1 Access
----------

The registers are reached over APB and live in the ``clk_core`` domain. Each
access is passed across by a four-phase handshake and takes at least four
``pclk`` cycles. The bridge starts an access on ``apb_psel`` and raises
``apb_pready`` for one cycle once the core half has answered. The core half
performs the access at one ``clk_core`` edge, before ``apb_pready`` is
raised. A read returns the values held just before that edge, and a write
takes effect at it.

Addresses are byte addresses, and only word accesses are defined:
``apb_paddr`` bits 1:0 are ignored. An address not listed reads 0 and
ignores writes with ``pslverr = 0``, and so does a write to a read-only
register. ``apb_pstrb`` bit 0 enables the writes of ``CTRL`` bits 1:0,
``IRQ_STATUS`` and ``IRQ_ENABLE``, and bit 1 that of ``LANE_MASK``. A write
of a counter clears it whatever its data and strobes. While the core is in
reset and until the ports open, every access ends with ``pslverr = 1``,
reads return 0 and writes have no effect, apart from an access that meets
the first edge of the reset (section 5.2).

3.2 Register map
----------------

The registers are listed below.

======  ==========  ======  ==========  ==========================================================
Offset  Name        Access  Reset       Fields
======  ==========  ======  ==========  ==========================================================
0x000   ID          RO      0x44430100  Block identifier and version
0x004   CTRL        RW      0x00003F01  [0] ENABLE, [1] GATE_EN, [15:8] LANE_MASK
0x008   STATUS      RO      0           [0] BUSY, [15:8] lanes holding a page, [18:16] queue depth
0x00C   IRQ_STATUS  W1C     0           [0] PAGE_DONE, [1] PAGE_ERROR
0x010   IRQ_ENABLE  RW      0           [0] PAGE_DONE, [1] PAGE_ERROR
0x014   PAGES_OK    RWC     0           Pages ended with status 0
0x018   PAGES_ERR   RWC     0           Pages ended with an error
0x01C   LAST_ERROR  RO      0           [2:0] status, [10:8] lane of the last error page
======  ==========  ======  ==========  ==========================================================

``LANE_MASK`` resets to all ones for the lanes present, and its bits for
absent lanes read 0, so ``CTRL`` resets to 0x00003F01 with six lanes.
``PAGE_DONE`` is set by a page that ends with status 0 and ``PAGE_ERROR`` by
one that ends with an error, four ``clk_core`` edges after the lane's
``st_done`` pulse. ``BUSY`` is high while a descriptor is queued or being
taken, a lane holds a page, or the concentrator holds lines or beats. Queue
depth counts the descriptors taken and not yet given to a lane (0 to 4). The
counters are 32 bits wide and wrap, and a read leaves them unchanged.
``LAST_ERROR`` keeps its value until the next error page or a core reset.
``GATE_EN`` lets idle lanes stop their decode clocks and changes nothing at
the ports. ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is
set. It follows that level one ``clk_core`` register and three ``pclk``
registers later, and it is low while ``presetn`` is asserted.

3.3 Settings changed during a page
----------------------------------

A setting may be written at any time. When each write takes effect, and
what it does to pages that the lanes already hold, is given below.

======================  ============================================  =================================  ================
Write                   Takes effect                                  Pages already in lanes             Run
======================  ============================================  =================================  ================
``CTRL.ENABLE``         No descriptor leaves the queue after the      Run to their end. Queued           ``apb``
cleared                 write's edge. ``desc_ready`` is low from the  descriptors stay, and ``STATUS``
                        next edge, before ``apb_pready``              counts them
``CTRL.ENABLE`` set     Descriptors leave the queue from the next     Not affected                       ``apb``
                        cycle, and ``desc_ready`` rises at the next
                        edge
``LANE_MASK`` bit       From the next dispatch decision, the cycle    The lane finishes the pages it     ``apb`` (written
cleared                 after the write                               holds and gets no new one          while idle only)
``LANE_MASK`` bit set   From the next dispatch decision               The lane can take the next queued  ``apb`` (written
                                                                      descriptor                         while idle only)
``CTRL.GATE_EN``        Reaches each lane's gate control three edges  Not affected, nothing changes at   none (section 6)
changed                 after the write. A lane stops its decode      the ports
                        clock only while it holds no page and has no
                        beat outstanding
``IRQ_ENABLE`` written  At the write's edge, ``irq`` follows as in    Not affected                       ``apb``
                        section 3.2
======================  ============================================  =================================  ================

3.4 Collisions on registers
---------------------------

Where an access and a page end meet on one register in one cycle, the
outcome is as below.

================================  ========================================================  ======================
Case                              Outcome                                                   Run
================================  ========================================================  ======================
W1C of ``IRQ_STATUS`` in the      The bit is set after the access. A set wins over a clear  ``apb`` under traffic,
cycle a page end sets the bit                                                               cycle not forced
                                                                                            (section 6)
W1C of one ``IRQ_STATUS`` bit     The other bit is unchanged                                ``apb``
Write of a counter in the cycle   The counter holds the pages counted in that cycle (1 up   ``apb`` under traffic,
it counts                         to ``LANES``) after the access                            cycle not forced
                                                                                            (section 6)
Read of a counter in the cycle    Returns the value before the count, and the count is      ``apb`` under traffic,
it counts                         kept                                                      cycle not forced
                                                                                            (section 6)
Read of any other register in     Returns the value before the change                       ``apb`` under traffic,
the cycle it changes                                                                        cycle not forced
                                                                                            (section 6)
Two lanes end pages in one cycle  Each is counted, so a counter can rise by up to           none (section 6)
                                  ``LANES`` at once. ``LAST_ERROR`` holds the
                                  lower-numbered lane among the error pages
================================  ========================================================  ======================

4. Lane ports
=============

``dcmp_lane`` has the ports below. Every input goes straight into a
flip-flop and every output comes straight from one. Transfers use pulses and
credits, so that neither side needs the other's signal in the same cycle.

===========  ===  =====  =======================================================
Port         Dir  Width  Function
===========  ===  =====  =======================================================
clk_core     in   1      Core clock
rst_n        in   1      Synchronous reset, asserted low, pipelined from the top
pg_valid     in   1      Page command pulse
pg_src       in   40     Source address, bits 5:0 ignored
pg_len       in   20     Compressed length
pg_dst       in   40     Destination address, bits 3:0 ignored
pg_port      in   1      Fill port
pg_ready     out  1      The lane is out of reset and takes commands
st_done      out  1      Pulse: a page has ended and its slot is free
st_status    out  3      Status of that page
rq_valid     out  1      Read request pulse
rq_addr      out  34     Burst address, bits 39:6
rq_stream    out  2      Stream number
rq_credit    in   1      Pulse: the top has taken one request from its queue
rd_valid     in   1      Read beat for this lane
rd_data      in   256    Beat data, shared by the two lanes of a column
rd_stream    in   2      Stream of the beat
rd_err       in   1      The beat's RRESP was not OKAY
ln_valid     out  1      Line pulse
ln_data      out  128    16 bytes, byte 0 in bits 7:0
ln_addr      out  36     Line address, bits 39:4
ln_port      out  1      Fill port of the page
ln_last      out  1      Last line of the page, or a status line
ln_status    out  3      Page status with ``ln_last``, else 0
ln_credit    in   1      Pulse: the concentrator has freed one line slot
cfg_gate_en  in   1      Idle clock gating allowed, may change at any time
scan_en      in   1      Scan shift enable
scan_mode    in   1      Scan mode (not read, the lane's gates open on scan_en)
scan_in      in   4      Scan chain inputs
scan_out     out  4      Scan chain outputs
===========  ===  =====  =======================================================

The handshakes between the lane and the top follow the rules below.

* The lane holds two page slots. The dispatcher counts each lane's pages and
  sends a command only while the lane holds fewer than two and ``pg_ready`` is
  high. ``st_done`` frees a slot.
* The top's request queue holds two requests a lane. The lane starts with two
  request credits after reset, spends one for each ``rq_valid`` and regains
  one for each ``rq_credit``.
* The concentrator's line queue holds ``LINE_CREDITS`` lines a lane. The lane
  starts with ``LINE_CREDITS`` line credits after reset, spends one for each
  ``ln_valid`` and regains one for each ``ln_credit``. The lane is hardened
  with its own default of ``LINE_CREDITS``, which must equal the top's.
* A lane asks for a burst only when its stream buffer has 64 free bytes,
  counting beats still outstanding, so ``rd_valid`` has no ready.
* A status line (``ln_last`` with a non-zero status) carries data 0 and the
  page's destination as its address. A good page's last line has
  ``ln_last = 1`` and status 0.
* ``st_done`` follows the page's last line or status line, and after an
  abort it comes only once no read beat of the lane is outstanding.

5. Resets
=========

Each reset is asserted asynchronously and released through a reset
synchronizer, two flip-flops in the clock that it resets. The minimum pulse
lengths are below.

==========  ======================  ================================================================================================
Reset       Minimum length          Reason
==========  ======================  ================================================================================================
rst_core_n  16 ``clk_core`` cycles  Synchronizer (2), top and lane reset pipeline (6), clock-gate latch (1), margin
presetn     4 ``pclk`` cycles       Synchronizer (2) in ``pclk``, and the core half's synchronizer (2 ``clk_core`` cycles) within it
==========  ======================  ================================================================================================

A reset of ``clk_core`` alone aborts every page, clears the descriptor queue,
the lanes, the read manager and the concentrator, and requires the AXI
fabric, the descriptor source and the cache slices to be reset with it. The
registers are cleared, and ``irq`` falls. The ``clk_core`` half of the APB
handshake is reset by ``presetn`` instead, and it answers every access with
an error while the core is in reset, so that a transfer in flight is never
broken.

A reset of ``pclk`` alone clears the APB bridge and holds ``irq`` low, and
leaves the core, its registers and every page running. ``presetn`` also
resets the core half of the handshake, through its own synchronizer in
``clk_core``. The core half performs an access only while it is out of that
reset, so an access that was in flight is performed once or not at all, and
both halves restart idle. The bridge raises no new request until it sees
the acknowledge low. After the release ``irq`` follows ``IRQ_STATUS &
IRQ_ENABLE`` again, so it rises if a set bit is still enabled.

5.1 Port closing and opening
----------------------------

``desc_ready``, ``m_axi_arvalid``, ``m_axi_rready``, ``fill0_valid`` and
``fill1_valid`` fall as soon as ``rst_core_n`` is asserted, through the
synchronizer's asynchronous clear, so no transfer completes at any
``clk_core`` edge while the core reset is asserted. They stay low until the
last reset stage behind each of them has released. Counting as edge 1 the
first ``clk_core`` edge that samples ``rst_core_n`` high, the ports open at
edge 8: two edges for the synchronizer and six for the reset pipeline. The
first transfer can take place in the cycle after edge 8. The core half of the
APB handshake answers with ``pslverr = 1`` until the same edge. Each lane
reports ``pg_ready`` from the same edge, and the dispatcher gives it pages
two cycles later.

5.2 Resets in mid-transfer
--------------------------

The outcome of a reset that meets a transfer is below.

=============================  ==========================================================  ======================
Case                           Outcome                                                     Run
=============================  ==========================================================  ======================
``rst_core_n`` during an AXI   ``m_axi_arvalid`` falls without a handshake and             ``core_reset``
burst                          ``m_axi_rready`` falls, so the beats still outstanding are
                               never taken. The fabric must be reset with the core and
                               drop them
``rst_core_n`` during a fill   ``fillN_valid`` falls without a handshake. The beat and     ``core_reset``
beat                           the rest of its page are lost, with no status beat
Descriptor offered around the  Not taken once ``rst_core_n`` is low. A descriptor taken    ``core_reset``
assertion                      before is lost with the other pages
Descriptor offered around the  Taken once, in the first cycle after the ports open         ``core_reset``
release
APB access whose core half     ``pslverr = 0``. A read returns the state before the        ``apb``, ``min_reset``
acts at the first edge of a    reset. A write is performed, and the reset clears it two
core reset                     edges later
APB access whose core half     ``pslverr = 1``, ``prdata = 0``, no effect                  ``apb``, ``min_reset``
acts later, until the ports
open
APB access in the first cycle  ``pslverr = 1`` with data 0 while the ports are closed,     ``core_reset``,
after ``rst_core_n`` rises     then OKAY with the right data                               ``apb``
``presetn`` alone during an    An access that has not ended is dropped, having been        ``apb``, ``min_reset``,
APB access                     performed once or not at all, and the next access in the    ``apb_reset_write``
                               first cycle after ``presetn`` rises completes with OKAY
``presetn`` alone during       Pages, registers and counters are not affected. ``irq`` is  ``apb``
traffic                        low from the first ``pclk`` edge of the reset
Both resets at their minimum   Every port and register as after power-up                   ``min_reset``
lengths, from a random start
=============================  ==========================================================  ======================

6. Rules not covered by a bench run
===================================

No testbench run checks the rules below. Each is given with what the runs do
come closest to.

* ``LANE_MASK`` changed while a lane holds a page or descriptors are queued.
  The ``apb`` run writes it only while the block is idle.
* ``CTRL.GATE_EN`` changed while a lane holds a page. The runs set it only
  while the block is idle (``backpressure``, ``lanes``, ``min_reset``, and
  ``directed``, ``errors`` and ``faults`` at seeds above 1).
* A W1C of ``IRQ_STATUS`` in the very cycle in which a page end sets the bit.
  The ``apb`` run clears it while pages end and checks that no end more than
  64 cycles after the clear is lost, but does not place the two in one cycle.
* A counter read or written, or another register read, in the very cycle in
  which it changes. The ``apb`` run reads and clears the counters while pages
  end and checks the totals and the range after the clear, but does not place
  the two in one cycle.
* Two lanes that end pages in one cycle, on one port or on both: both
  counted, and ``LAST_ERROR`` holding the lower lane. The bench accepts
  either of two error pages that end within 200 cycles of each other.
* The order of ``PAGE_DONE``, the counters and ``LAST_ERROR`` against the
  page's last beat at a stalled fill port.
* ``fillN_valid`` and the beat held unchanged while ``fillN_ready`` is low.
  The fill sinks do not check it.
* Byte strobes and ``apb_paddr`` bits 1:0. The APB driver always sends
  ``apb_pstrb = 0xF`` and word addresses.
* ``m_axi_rresp`` of EXOKAY. The bench injects SLVERR and DECERR only.
* Counters that wrap past 2^32 - 1.
