.. ===========================================================================
.. release_notes.rst : releases of the decompressor
.. ===========================================================================

===============================
Stonecrop-DCMP release notes
===============================

Release 1.1 is the six-lane texture-page decompressor ``dcmp_top`` with
its hardened lane ``dcmp_lane``, on ASAP7 with the automotive long-life
grade at 900 MHz, at commit c3d247b. Its figures come from the release
run (run 011), which ran ``make signoff`` on a clean checkout of that
commit with an empty build folder, from synthesis to GDS, the hand-off
views, both levels' whole sign-off and the project's checks.

Release 1.1 differs from release 1.0 (commit c0a8431, run 009) in three
ways. The lane has six line credits toward the concentrator and a token
queue of eight, the third attempt on the throughput goal (run 011). The
top's boundary strips stand at the north and south ends of the west
column, with the AXI and fill pins above them, so that no net of the top
crosses a row of lanes (run 010). The top's clock ECO buffers each side of
a clock net whose loads spread wide (run 011).

1. Verdicts
===========

The verdicts of the release run are below.

===============================  =======================  ==================================================
Run                              Verdict                  Open or failed
===============================  =======================  ==================================================
Lane, whole sign-off             SIGNOFF OPEN, 27 passed  goals (throughput)
Top, whole sign-off              SIGNOFF OPEN, 27 passed  levels, goals (throughput)
Project checks                   9 of 9 pass               --
Lane, ``signoff run --release``  SIGNOFF FAIL, 28 passed  goals (throughput)
Top, ``signoff run --release``   SIGNOFF FAIL, 28 passed  levels, goals (throughput)
===============================  =======================  ==================================================

The design is not signed off. The top's levels check is open because the
lane's verdict is open, and the lane's only open item is the throughput
goal. The release run was made with ``SIGNOFF_ARGS=--record``, so its
sign-off figures were written to the table of sign-off figures
(``runs/signoff.csv``), which was committed after it, and its record check
compared nothing.

The main figures are below. Timing is from each level's sign-off in the
functional mode with the grade's derates.

===================================  ==========================  =============================
Figure                               Lane                        Top
===================================  ==========================  =============================
Setup WNS at SS                      +57.8 ps                    +27.1 ps
Hold WNS at FF                       +8.9 ps                     +14.0 ps
Worst data slew at SS (limit 80 ps)  67.7 ps                     77.3 ps
Static IR drop (limits 1% and 2%)    0.50%                       1.96%
Power, workload run at TT            43.3 mW                     295.4 mW
Cells from synthesis                 39,011                      46,224 (280,290 at six lanes)
Die                                  182.736 x 130.680 um        676.080 x 338.040 um
Bench throughput (goal 4.0)          1.637 bytes a cycle a lane  the same bench
===================================  ==========================  =============================

2. Hand-off contents
====================

``make views`` builds the hand-off files from the routed databases into
``build/handoff/``, and ``make signoff`` runs it. None of them is
committed. They are listed below, and the integration notes, section 1,
describe them. Since release 1.0 the lane's abstract and timing views, the
pin map of the top and every figure of the integration notes have changed.

==============================  ===========================================================
Files                           Content
==============================  ===========================================================
``dcmp_top.gds``                Top layout, with the lane's layout merged into every lane
``dcmp_lane.gds``               Lane layout
``dcmp_lane.lef``               Lane abstract, the file that the top's floorplan read
``dcmp_lane_{SS,TT,FF}.lib``    Lane timing models, the files that the top's timing read
``dcmp_{top,lane}.v``           Netlists without physical cells
``dcmp_{top,lane}_physical.v``  Netlists with their fill and tap cells
``dcmp_{top,lane}_*.spef``      Parasitics of both levels at SS, TT and FF
``*.sdc``, ``grade.tcl``        Constraints of both levels by mode, and the grade script
``MANIFEST.csv``                Every file with its size, SHA-256, source, commit and run
==============================  ===========================================================

3. Open items
=============

The open items of release 1.1 are those of its pending list, each with
its figure and cause, and the project's checks that it names.

* Throughput, both levels: 1.637 bytes a cycle a lane against 4.0 (1.927
  over the sum of page times, against the cycle model's 1.982). At one
  literal a cycle, which the architecture fixes, the reference set's 42%
  literals bound a lane near 2.36 (run 002). Three attempts were made and
  measured: the plan (1.625), the parse that weighs decode cycles (the
  model's 1.98 over page times, 1.68 without it), and six line credits
  with a token queue of eight in RTL (run 011). More credits pass the
  top's size limit (48,000 cells) at seven.
* The bench's cycles run, a listed miss outside the sign-off lists: 6 of
  the 16 reference pages take 5.6% to 13.3% more cycles than the cycle
  model predicts, against the specification's 5% (token supply and line
  credit waits, run 011).
* Flat timing through both levels (project check) passes with hold at FF
  of +0.3 ps, against the top's own +14.0 ps.
* Thin margins that pass: the top's worst data slew is 77.3 ps at SS
  against 80 ps, and its IR drop 1.96% against its 2% share.

Beyond the pending list, the SRAMs have only typical views, so every figure
that times a path through an SRAM is an estimate (integration notes,
section 11). The top's mutant draw leaves five survivors (6, 11, 14, 108 and 109), the
same changes as release 1.0's survivors 6, 11, 14, 107 and 108, which run
007 showed to be equivalent at the ports, and the lane's control draw
leaves mutant 98.

4. What was run and what was not
================================

The release run (run 011) was ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on a clean checkout of commit c3d247b with an empty
build folder. It built both levels from synthesis to GDS, built and checked
the hand-off views, ran the whole sign-off of the lane and then of the top,
and then the project's checks: clock slew, clock layers, skew through the
hierarchy, flat timing, SLVT share, IR sum, floorplan, scan shift and the
four-state simulation. It started at 01:59 UTC, the top's sign-off ended at
04:32 UTC, and the project's checks ended at 04:58 UTC with every check passed (exit status 0). Two release runs before it
were stopped: one of commit 42f52cc after its lane's sign-off, when the line
credit change was ready, and one of commit 0cce6ae after its lane's
sign-off failed the lane's outline goal (run 011, section 4).

``signoff run --release`` ran on both levels of release 1.1 after the
release run, on its build, each in a folder of its own: the lane from 04:32
to 05:00 UTC and the top from 05:30 to 06:54 UTC (run 011, section 6). Both
ended SIGNOFF FAIL. The throughput goal fails in release mode, and the
top's levels check fails on the lane's release-mode verdict. Every other
check of both passed, the record checks included.

Not run or not judged, from the sign-off reports:

* DRC ran on a sample of each die's windows, and markers in the rules that
  stock blocks also break are not judged. The SRAMs have no layout and
  count as their LEF pins.
* The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. The top's LVS traces each lane
  to its pins only.
* Equivalence was proved with scan disabled, and the scan outputs were not
  compared. The project's scan simulation shifts every chain instead.
* IR drop is static, with ideal supplies at the power pins. Glitch power is
  not in the power figures, since the activity comes from a run without
  cell delays, and the SRAMs' power is what their views state.

5. Release 1.0
==============

Release 1.0 was commit c0a8431, signed off in run 009. Its lane ended
SIGNOFF OPEN on the throughput goal alone and its top SIGNOFF OPEN on data
slew (9 pins at SS up to 105.7 ps, on nets across a row of lanes), levels
and the throughput goal. Of the project's checks, flat timing failed on
hold at FF (-3.3 ps). ``signoff run --release`` ended SIGNOFF FAIL on the
lane's throughput goal, and was not run on its top. Run 009 gives its
figures.
