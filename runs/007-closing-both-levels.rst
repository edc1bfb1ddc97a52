.. ===========================================================================
.. 007-closing-both-levels.rst : RTL fixes, lane re-closed, top repairs and
..                               second whole sign-off of both levels
.. ===========================================================================

====================================================================
Run 007: RTL fixes, both levels rebuilt and signed off a second time
====================================================================

This run takes the misses of runs 005 and 006 and the open bench run
``read_errors`` in turn: two RTL and bench changes, the lane rebuilt on the
current flow and signed off whole, the top's flow changed where sign-off's
items pointed, and a second whole sign-off of the top. Flow figures come
from the flow's reports at eight threads; sign-off figures name their run.

1. RTL and bench
================

Mid-page read error
-------------------

``make sim-misses`` (bench run ``+test=read_errors``) stopped at cycle 1214
on the token sequencer's check that it never pops an empty FIFO
(``dcmp_token_seq.sv``, the three pop assertions). After a read error in
mid page the decode half drops ``decode_run`` one cycle after it decides to
abort, which empties its symbol FIFOs at the next edge, while the copy half
keeps popping until ``abort``, which comes only once every beat has arrived.
A pop registered in the cycle before the FIFOs emptied met an empty FIFO,
and the captured token could have issued an operation from a stale entry.

Fix: the decode half's abort decision, one cycle later (the aligners' flush
pulse), reaches the token sequencer as ``halt``. It clears the sequencer's
queues and stops its pops and issues one cycle before the symbol FIFOs
empty, so the pop already registered still finds its entry and none meets an
empty FIFO. A halted page ends with its error status on ``abort``, never
with ``ln_last`` and good status. The run passes with seeds 1 to 13 and
joins the sign-off run lists of both levels; the other nine runs and the
lane, copy-half and top unit tests pass unchanged (commit 925b3fc). This is
the last RTL change of the run.

Design assertions before the first reset
----------------------------------------

Run 006's netlist simulations (gatesim) stopped every run at the first clock
edge on lane assertions (``dcmp_line_asm``, ``dcmp_token_seq``). Sign-off
starts them from all ones and from random states, and the lanes' registers
are reached by the reset only some cycles after ``rst_core_n`` falls. The
RTL bench showed the same at ``+verilator+rand+reset+2`` (ten of ten runs at
1 ns).

An asynchronous assertion of the whole core reset pipeline, top and lanes,
was tried first and reverted: a reset net that is already low at time zero
gives no edge, so the lanes' registers still cleared only at the first clock
edge, and the assertions of that edge still judged random state (ten of ten
runs failed as before). The bench now turns the design's assertions off at
time zero and on when the first core reset is released; that reset lasts at
least 16 cycles, longer than the reset pipeline. Later resets leave them on,
so the check that caught the read-error fault above (at cycle 1214) still
stands. All ten runs pass on the RTL from zeros, all ones and random starts.

Drain and last line in one cycle
--------------------------------

A reading of the decode half's abort path (no run showed it) found a race:
a read error in the cycle of the last chunk's ``chunk_done`` sends the page
to the drain state, and if the drain ends in the very cycle that the page's
last line leaves, ``page_end_seen`` has not yet taken it. The abort then
sent a status line after the page's last line, and ``page_end_seen`` stayed
set for the next page. The drain now counts ``page_end`` of that cycle too
(commit abd797f). All ten runs pass, and ``errors``, ``faults`` and
``read_errors`` with seeds 2 to 5, and the lane unit test on the error set
(36 pages). The interface and format documents now say, as the
specification's abort rule did, that a read error arriving after a page has
decoded its 65,536 bytes leaves the page good: such a beat holds only bytes
past the streams that the page used. This is the last RTL change (RTL
freeze at abd797f).

Surviving mutants
-----------------

The top's mutant draw (``signoff run signoff/dcmp_top.toml --only
lock,design,bench,coverage,mutants``) caught 26 of 30 and 18 of 20, above
the bars, with lines at 99.5% and branches at 99.0%. Each of the six
survivors was patched into a copy of the RTL by hand, in every lane where
the draw mutated one, and run through all ten runs: every run passed. The
reasons, from the documents and the RTL:

====  =======================================  =============================================================
Draw  Mutant                                   Why no run at the ports can catch it
====  =======================================  =============================================================
6     ``ok_count`` not cleared by its reset    The counter is loaded every cycle from a register that the
                                               reset does clear, and every core reset of at least the
                                               minimum length holds the reset for two edges or more
11    An abort taken in the status state       An abort pulse comes only from the drain state, after which
                                               no other can come until the slot is freed, and only the
                                               status line, which leaves that state, frees it
14    A clock gate's test enable inverted      It holds the gate open; wherever its enable is low every
                                               register behind it keeps its value anyway
31    Literal count decremented every cycle    Literals are popped early into the three-entry queue and the
                                               surplus is dropped at the chunk's end: data, order and status
                                               stay; only the cycle count moves (107,647 against 107,579)
107   Token capture on the cycle before a pop  The FIFO's head changes only on a pop, and pops are at least
                                               two cycles apart, so the register holds the popped entry
108   Wrong count for an unused code length    Read only after the last length of a complete code, whose
                                               last step is the table's final word
====  =======================================  =============================================================

Five are equivalent at the ports; 31 differs in timing alone, which no
document fixes to the cycle. They stay listed as survivors.

2. Lane
=======

The lane was rebuilt from synthesis on the current flow (67 s for every
stage) and signed off whole. The first run failed only its record check,
whose figures were those of run 005; ``--record`` wrote them and the run was
OPEN on the throughput goal alone. After the fetch fix the lane was rebuilt
again. Its hold at FF then read -0.3 ps in the flow, since hold repair on
the global routes aimed at 0; it now keeps 6 ps in hand there, for +8.8 ps.
Its last whole run (``signoff run signoff/dcmp_lane.toml --record -j 5``):
SIGNOFF OPEN, 27 checks passed, the throughput goal open.

========================  ============  ==============
Figure                    Run 005       Run 007 (last)
========================  ============  ==============
Setup at SS               +59.6 ps      +62.0 ps
Hold at FF                +2.6 ps       +8.7 ps
Cell area                 7,613.6 um2   7,729.0 um2
Wire length               319,296 um    327,881 um
Power (workload)          43.09 mW      43.08 mW
Static IR drop            0.48%         0.37%
Clock skew                14.8 ps       15.3 ps
Lines, branches           98.4%, 97.6%  99.3%, 98.7%
Mutants (all, control)    93%, 85%      100%, 90%
DRC markers beyond stock  0             0
========================  ============  ==============

A clean rebuild of the lane from the last commit in another checkout gave
the same DEF; its GDS differs from the signed-off one only in the time
stamps of its records.

3. Top
======

Sign-off's items of run 006 and what the flow does now:

=================================================================================  ==============================================
Item of run 006                                                                    Change
=================================================================================  ==============================================
``port_buffers``: ``apb_pready``                                                   Every output that logic drives gets a port
                                                                                   buffer (``buffer_output_ports``)
Shift-mode slew, 207 pins at 5 fF                                                  The flow times and repairs every output at the
                                                                                   shift mode's 5 fF (``flow_output_load_ff``)
Spine slews up to 101.6 ps                                                         Design repair keeps 25% of the limit in hand
                                                                                   (``repair_slew_margin_pct``)
equiv, rtl: ``u_lane*/scan_in[0]`` Held at 0 under ``[[inserted]]``: the stitched
                                                                                   chains enter each lane through the top's
                                                                                   flip-flops, and no lane reads them with
                                                                                   ``scan_en`` at 0
gatesim: assertions before reset Bench change above
=================================================================================  ==============================================

A partial sign-off of the top on that flow (``--only slack,electrical``)
passed the port buffers and the shift-mode loads, and failed on two things:

* slew over 80 ps on 12 pins in each mode at SS, worst ``load_slew30084/A``
  at 117.0 ps, where the flow's own extraction read at most 82.8 ps. Every
  one is the far end of a net of 134 to 140 um that crosses a lane row on
  M7, from a BUFx16f in the spine to a strip or back;
* hold at FF of -8.0 ps on six scan inputs (``lane_rst_n[1]`` to
  ``south_fifo[3][269]/SI``), where the flow read +7.2 ps.

Sign-off's extraction runs in OpenROAD with the kit's rules and prices each
via cut (17.2 ohm on V1 to V3, down to 6.3 on V8 and V9); the router's own
extraction takes no cut resistance, and giving the technology's cut layers
those values changed none of its figures. OpenROAD's extraction of the same
layout with the same cut values reproduced sign-off's readings: 1,657 ohm on
the 132 um of M7 of one such net, hold at FF -11.4 ps.

An ECO stage on that reading was tried and dropped. It gave the 52 nets over
72 ps 0.16 um wires on M6 and M7 (the next width that the technology allows
after 0.032 um) and repaired hold with delay cells. Given the rule alone,
nets left M7 for M3 in the channels between lanes (4,144 ohm on one); held
to M6 and M7 as well, the worst edge rose to 213 ps. The delay cells, placed
on parasitics that their own nets lacked, drove long wires at 150 ps. What
stays is the hold margin: the routed repair keeps 16 ps in hand at the top
(``route_hold_margin_ps``), after which OpenROAD's extraction read hold at
FF +6.7 ps on the same kind of layout. The crossing nets stand open: they
need repeaters at the lane rows' edges on a strong layer, or a floorplan
that lets them cross in a channel, which is a floorplan change.

Clock tree
----------

Run 006 left four tree pins over the 50 ps limit on sign-off's parasitics
(56.1 ps). Each variant below was built once from placement, on the same
lane views; figures are the flow's at SS.

==================================================  ========  ====  =====
Tree                                                Max slew  Skew  Setup
==================================================  ========  ====  =====
Aim 40 ps, nets over it halved by a buffer          47.2      44.9  +5.9
Aim 46 ps, 0.16 um wires on every net above leaves  48.4      59.0  +43.0
Aim 46 ps, 50 um between the builder's buffers      61.5      83.0  -1.8
Aim 42 ps, branch nets split by side, others        44.4      74.8  +0.2
halved
Aim 42 ps, split by side, drivers moved halfway     73.3      42.4  +7.9
Aim 42 ps, split by side only                       49.9      39.5  -1.2
Aim 42 ps, split by side, 60 um between buffers     69.2      38.0  +17.2
Aim 46 ps, halved (kept, as run 006)                51.6      31.6  +15.2
==================================================  ========  ====  =====

A buffer added halfway to a net's loads lengthens its branch by a buffer's
delay, so every halving raises the skew; a branch net with loads on both
sides of its driver gains nothing from it, since the middle of its loads
lies near the driver. Splitting such nets by side kept the buffer count on
every path, but the tree builder's result moved with each change, and no
variant held every net under the 43 ps that sign-off's extraction leaves
room for. The kept tree stays open on the clock slew target.

4. Whole sign-off of the top
============================

The first whole run of the top in this session (layout of commit 04a2e46,
on the first lane of this run) ended SIGNOFF FAIL: slack passed in every
mode and corner (setup +11.2 ps, hold +15.0 ps), as did DRC, LVS, routing,
power, clocks and crossings. It failed on stale pending rows (gatesim and
routing, which now passed), on the missing record row, and was open on
equiv and rtl (the lane scan pins under ``[[inserted]]`` named no port; a
separate ``--only rtl`` run with the pins held at 0 then passed in 95 s), on
electrical (12 pins, above) and on IR drop, 2.57% on VDD and 2.61% on VSS
against 2% at a lane of the south row.

Then the fetch fix, the lane rebuilt with its hold margin, M8 straps every
12.5 um in place of 25, and delay cells ahead of the read port's output
buffers. With the new lane the flow's one-corner report had read hold at FF
-7.8 ps on ``m_axi`` outputs, whose budgets count from the mean clock arrival
of every register, lanes included; the two-corner routed repair read them
25 ps better. Reading the constraints again on the extracted route before
that repair changed nothing; the delay cells gave +8.3 ps. One router marker
remains in the flow's report: M6 spacing between the top's VDD and the
obstruction of ``u_lane2`` at its south edge; sign-off's routing, DRC and
LVS passed on this layout.

The second whole run (``signoff run signoff/dcmp_top.toml --record -j 7``,
layout of commit a989cba) ended SIGNOFF FAIL on one item: the IR check
passed (1.94% at most) and so failed only its stale pending row, which is
now removed. 25 checks passed, among them slack (setup +4.6 ps, hold
+16.5 ps), equiv, rtl, gatesim, DRC, LVS, routing and power (291.3 mW).
Open: electrical, 21 pins over 80 ps at SS, worst ``rebuffer24117/A`` at
105.5 ps, all ends of nets across a lane row; levels, while the lane's
verdict is open; and the throughput goal. The run has not been repeated
with the row removed.

The project's checks on what the last runs of both levels left:

==============  =====================================  =======
Check           Figure                                 Verdict
==============  =====================================  =======
flat_timing     Setup +16.0 ps SS, hold +8.7 ps FF     pass
skew_hierarchy  58.3 ps SS, 52.8 ps FF                 pass
clock_slew      Lane 40.8 ps, top 46.5 ps at SS        pass
clock_layers    100% at both levels                    pass
slvt_share      2.85%                                  pass
ir_sum          2.291% VDD, 2.309% VSS                 pass
scan            4 and 8 chains shift their lengths     pass
xprop           No control output unknown after reset  pass
==============  =====================================  =======

The top's clock tree on this layout, built as in run 006, met the clock
slew limit that the variants of section 3 missed on the earlier lane.
