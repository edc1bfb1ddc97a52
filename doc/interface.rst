.. ===========================================================================
.. interface.rst : ports, registers and protocols
.. ===========================================================================

================================
Stonecrop-DCMP interface
================================

1. Top-level ports
==================

``dcmp_top`` has the ports below. Every port is synchronous to ``clk_core``
except the APB port and ``irq``, which are synchronous to ``pclk``. Widths
use the parameter ``LANES`` (6 to 8, default 8).

=============  ===  =======  ========================================================
Port           Dir  Width    Function
=============  ===  =======  ========================================================
clk_core       in   1        Core clock, 900 MHz
rst_core_n     in   1        Core reset, asserted low, asynchronous assertion
pclk           in   1        APB clock, 100 MHz
presetn        in   1        APB reset, asserted low, asynchronous assertion
desc_valid     in   1        Descriptor offered
desc_ready     out  1        Descriptor accepted when both are high
desc_src       in   40       Source address of the compressed page, 64-byte aligned
desc_len       in   20       Compressed length in bytes
desc_dst       in   40       Destination address of the decoded page, 64-byte aligned
desc_port      in   1        Fill port that receives the page
m_axi_arvalid  out  1        AXI4 AR channel
m_axi_arready  in   1
m_axi_araddr   out  40       64-byte aligned
m_axi_arid     out  5        ``{lane[2:0], stream[1:0]}``
m_axi_arlen    out  8        Always 1 (two beats)
m_axi_arsize   out  3        Always 5 (32 bytes)
m_axi_arburst  out  2        Always INCR
m_axi_rvalid   in   1        AXI4 R channel
m_axi_rready   out  1        High whenever the core is out of reset
m_axi_rdata    in   256
m_axi_rid      in   5
m_axi_rresp    in   2
m_axi_rlast    in   1
fill0_valid    out  1        Fill port 0 (fill1 alike)
fill0_ready    in   1
fill0_data     out  256      32 bytes, byte 0 in bits 7:0
fill0_addr     out  40       Address of the beat, 32-byte aligned
fill0_last     out  1        Last beat of a page
fill0_status   out  3        Page status on the last beat, else 0
apb_psel       in   1        APB4 subordinate
apb_penable    in   1
apb_pwrite     in   1
apb_paddr      in   12
apb_pwdata     in   32
apb_pstrb      in   4
apb_pprot      in   3        Ignored
apb_prdata     out  32
apb_pready     out  1
apb_pslverr    out  1
irq            out  1        Level interrupt, ``pclk`` domain
scan_en        in   1        Scan shift enable
scan_mode      in   1        Scan mode, forces clock gates and reset bypass
scan_in        in   LANES+2  Scan chain inputs
scan_out       out  LANES+2  Scan chain outputs
=============  ===  =======  ========================================================

Scan chain ``k`` for ``k < LANES`` runs through the top's own ``clk_core``
flip-flops and then through the chains of lane ``k``. Chain ``LANES`` holds
the remaining ``clk_core`` flip-flops of the top, and chain ``LANES+1`` the
``pclk`` flip-flops. In the RTL the scan outputs are driven low, and the
chains are stitched after placement.

2. Transfers at the top
=======================

2.1 Descriptors
---------------

A descriptor is accepted in a cycle where ``desc_valid`` and ``desc_ready``
are both high. The descriptor queue holds four descriptors. ``desc_ready`` is
high while the queue has room, ``CTRL.ENABLE`` is set, and the core is out of
reset. A descriptor offered while every lane holds two pages waits in the
queue, and once the queue is full ``desc_ready`` stays low until a lane takes
a page. Descriptors are started in the order accepted. ``desc_len`` bounds
every read of the page (format, section 2).

2.2 AXI4 reads
--------------

Every read is a two-beat INCR burst of 32-byte beats aligned to 64 bytes, so
no burst crosses a 4 KB boundary. ``m_axi_arid`` carries the lane number and
the stream number (0 header, 1 literal A, 2 literal B, 3 tokens). The fabric
must return the beats of one ID in request order, and may interleave beats of
different IDs. ``m_axi_rready`` is high whenever the core is out of reset,
because a lane requests only what its buffers can hold. When several lanes
request in one cycle, the read manager grants them in round-robin order, one
request a cycle. A beat with ``m_axi_rresp`` other than OKAY ends the page
that requested it with BUS_ERROR, unless the page has already decoded its
65,536 bytes when the beat arrives: such a beat holds only bytes past the
end of the streams that the page used, and the page ends as decoded.

2.3 Fill ports
--------------

A beat is transferred in a cycle where ``fillN_valid`` and ``fillN_ready``
are both high. Every page goes to the port that its descriptor names. Within
a page, data beats leave in ascending address order, 2,048 beats of 32 bytes
from ``desc_dst``, and the last carries ``fillN_last = 1`` and status 0.

A page that ends with an error sends its data beats up to some point, which
is not specified, and then one status beat: ``fillN_last = 1``, the error
status, ``fillN_addr`` equal to the page's ``desc_dst``, and data that the
receiver must ignore. A lane that aborts leaves no half beat behind.

Pages of different lanes that share a port interleave beat by beat, in an
order that is free. A port that is stalled holds back only the lanes whose
current page goes to it, and the other port keeps running.

3. Registers
============

The registers are reached over APB and live in the ``clk_core`` domain.
Accesses take at least four ``pclk`` cycles, because each is passed across by
a four-phase handshake. Addresses are byte addresses, and only word accesses
are defined. An address not listed reads 0 and ignores writes with
``pslverr = 0``. While the core is in reset every access ends with
``pslverr = 1``, reads return 0 and writes have no effect.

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
absent lanes read 0, so CTRL resets to 0x00003F01 with six lanes.
``PAGE_DONE`` is set by a page that ends with status 0 and ``PAGE_ERROR`` by
one that ends with an error. ``BUSY`` is high while a descriptor is queued, a
lane holds a page, or the concentrator holds lines or beats. Byte strobes are
honoured on CTRL, IRQ_STATUS and IRQ_ENABLE. The counters (access RWC) are
read without effect and cleared by any write, whatever its data and strobes.
``GATE_EN`` lets idle lanes stop their clocks. ``irq`` is high while any bit
of ``IRQ_STATUS & IRQ_ENABLE`` is set, seen in ``pclk`` after
synchronization.

Where two requests meet on one register or resource, the outcome is as below.

===================================================  ========================================================
Case                                                 Outcome
===================================================  ========================================================
W1C of IRQ_STATUS in the cycle a page sets a bit     The bit is set after the access
Write of a counter in the cycle it counts            The counter is 1 after the access
Read of a counter in the cycle it counts             Returns the value before the count
Two lanes end pages in one cycle                     Each counts, LAST_ERROR holds the lower lane
CTRL.ENABLE cleared with descriptors queued          Queued descriptors stay, and none starts
Two lanes request reads in one cycle                 Granted in round-robin order, one a cycle
Descriptor offered while every lane holds two pages  Queued, and ``desc_ready`` is low once the queue is full
One fill port stalled while the other runs           Only the lanes whose page goes to the stalled port wait
Two lanes offer beats to one port in one cycle       Round-robin, one beat a cycle, order between pages free
===================================================  ========================================================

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
pg_src       in   40     Source address
pg_len       in   20     Compressed length
pg_dst       in   40     Destination address
pg_port      in   1      Fill port
pg_ready     out  1      The lane is out of reset and takes commands
st_done      out  1      Pulse: a page has ended and its slot is free
st_status    out  3      Status of that page
rq_valid     out  1      Read request pulse
rq_addr      out  34     Burst address, bits 39:6
rq_stream    out  2      Stream number
rq_credit    in   1      Pulse: the top has taken one request from its queue
rd_valid     in   1      Read beat for this lane
rd_data      in   256    Beat data, shared by all lanes
rd_stream    in   2      Stream of the beat
rd_err       in   1      The beat's RRESP was not OKAY
ln_valid     out  1      Line pulse
ln_data      out  128    16 bytes, byte 0 in bits 7:0
ln_addr      out  36     Line address, bits 39:4
ln_port      out  1      Fill port of the page
ln_last      out  1      Last line of the page, or a status line
ln_status    out  3      Page status with ``ln_last``, else 0
ln_credit    in   1      Pulse: the concentrator has freed one line slot
cfg_gate_en  in   1      Idle clock gating allowed (static)
scan_en      in   1      Scan shift enable
scan_mode    in   1      Scan mode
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
* The concentrator's line queue holds four lines a lane. The lane starts with
  four line credits after reset, spends one for each ``ln_valid`` and regains
  one for each ``ln_credit``.
* A lane asks for a burst only when its stream buffer has 64 free bytes,
  counting beats still outstanding, so ``rd_valid`` has no ready.
* A status line (``ln_last`` with a non-zero status) carries no data. A good
  page's last line has ``ln_last = 1`` and status 0.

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
registers are cleared, except that the ``clk_core`` half of the APB handshake
is reset by ``presetn`` and answers every access with an error while the core
is in reset, so that a transfer in flight is never broken.

A reset of ``pclk`` alone clears the APB bridge and ``irq``, and leaves the
core and its registers running. ``presetn`` also resets the core half of the
handshake, through its own synchronizer in ``clk_core``, so an access that was
in flight is either performed or not, and both halves restart idle. The bridge
raises no new request until it sees the acknowledge low.

An access whose core half acts on the very edge at which the core reset is
first asserted completes against the state before the reset, with OKAY. Every
later access until the ports open ends with an error.

From the first ``clk_core`` edge at which the core reset is asserted,
``desc_ready``, ``m_axi_arvalid``, ``m_axi_rready``, ``fill0_valid`` and
``fill1_valid`` are low. They stay low until the last reset stage behind each
of them has released, so no port accepts a transfer while the logic behind it
is in reset. The first transfer can take place in the cycle after that.
