.. ===========================================================================
.. release_notes.rst : release 1.0 of the decompressor
.. ===========================================================================

===============================
Stonecrop-DCMP release 1.0
===============================

Release 1.0 is the six-lane texture-page decompressor ``dcmp_top`` with
its hardened lane ``dcmp_lane``, on ASAP7 with the automotive long-life
grade at 900 MHz, at commit c0a8431. Its figures come from the release
run (run 009), which ran ``make signoff`` on a clean checkout of that
commit with an empty build folder, from synthesis to GDS, the hand-off
views, both levels' whole sign-off and the project's checks.

1. Verdicts
===========

The verdicts of the release run are below.

===============================  =======================  ==================================================
Run                              Verdict                  Open or failed
===============================  =======================  ==================================================
Lane, whole sign-off             SIGNOFF OPEN, 27 passed  goals (throughput)
Top, whole sign-off              SIGNOFF OPEN, 26 passed  electrical (data slew), levels, goals (throughput)
Project checks                   8 of 9 pass              flat timing: hold -3.3 ps at FF
Lane, ``signoff run --release``  SIGNOFF FAIL, 28 passed  goals (throughput)
Top, ``signoff run --release``   not run                  see section 4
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
Setup WNS at SS                      +67.5 ps                    +4.7 ps
Hold WNS at FF                       +9.1 ps                     +6.6 ps
Worst data slew at SS (limit 80 ps)  64.6 ps                     105.7 ps, 9 pins over
Static IR drop (limits 1% and 2%)    0.40%                       1.93%
Power, workload run at TT            43.0 mW                     290.0 mW
Cells from synthesis                 38,963                      36,139 (269,917 at six lanes)
Die                                  182.736 x 130.680 um        676.080 x 338.040 um
Bench throughput (goal 4.0)          1.625 bytes a cycle a lane  the same bench
===================================  ==========================  =============================

2. Hand-off contents
====================

``make views`` builds the hand-off files from the routed databases into
``build/handoff/``, and ``make signoff`` runs it. None of them is
committed. They are listed below, and the integration notes, section 1,
describe them.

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

The open items of release 1.0 are those of its pending list, each
with its figure and cause.

* Throughput, both levels: 1.625 bytes a cycle a lane against 4.0 (1.862
  over the sum of page times, against the cycle model's 1.982). At one
  literal a cycle, which the architecture fixes, the reference set's 42%
  literals bound a lane near 2.36 (run 002). Three attempts were made: the
  plan, the parse that weighs decode cycles, and line credits with a
  deeper token queue, which is reviewed (design review, TR-1 to TR-5) and
  gave 1.952 in a scratch trial but is not in the RTL (run 008).
* Data slew at the top: 9 pins over 80 ps at SS in each mode (worst
  ``_40594_/A``, 105.7 ps at SS, 101.5 ps at TT, 99.6 ps at FF), at the far
  ends of nets of 134 to 140 um that cross a row of lanes, where no
  repeater can stand (runs 007 and 008). The floorplan of run 010, made
  after the release, removes every such crossing, and a sign-off of that
  layout's electrical, slack, IR, routing and clock checks passes; it has
  not had a whole sign-off and is not part of this release.
* Flat timing through both levels (project check): hold at FF reads
  -3.3 ps on two paths from ``m_axi_rdata`` inputs to the read manager's
  registers, where the top's own sign-off reads +6.6 ps at FF. The input
  budgets count from the mean clock arrival, which the flat reading puts
  at 400.6 ps and the top's sign-off at 445.5 ps. The miss was not traced
  further.
* The bench's cycles run, a listed miss outside the sign-off lists: 9 of
  the 16 reference pages take 5.5% to 27.6% more cycles than the cycle
  model predicts, against the specification's 5% (line credit waits, token
  supply and table builds, run 008).

Beyond the pending list, the SRAMs have only typical views, so every figure
that times a path through an SRAM is an estimate (integration notes,
section 11). The top's mutant draw leaves six survivors (6, 11, 14, 31,
107 and 108). Five are equivalent at the ports and 31 moves only the cycle
count (run 007); the literal pop check of the project's RTL runs stops
31, and sign-off's draw, which runs without it, still counts it.

4. What was run and what was not
================================

The release run (run 009) was ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on a clean checkout of commit c0a8431 with an empty
build folder. It built both levels from synthesis to GDS, built and checked
the hand-off views, ran the whole sign-off of the lane and then of the top,
and then the project's checks: clock slew, clock layers, skew through the
hierarchy, flat timing, SLVT share, IR sum, floorplan, scan shift and the
four-state simulation. It started at 19:55 UTC and ended at 22:37 UTC, with an error
from the flat timing check. The hand-off views built and their check passed.

``signoff run --release`` ran on the lane after the release run's
sign-offs, in a folder of its own, and ended SIGNOFF FAIL on the throughput goal alone, with 28
checks passed, its record check among them. It was not run on the
top: a release run of the top takes about 90 minutes, and it could not
start until the lane's had ended, since whole sign-offs are run one at a
time. Its outcome is not in doubt, since the top holds open items, but it
stays to be run.

Not run or not judged, from the sign-off reports:

* DRC ran on a sample of each die's windows (54 of the lane's 266, 463 of
  the top's 2,312), and markers in the rules that stock blocks also break
  are not judged. The SRAMs have no layout and count as their LEF pins.
* The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. The top's LVS traces each lane
  to its pins only.
* Equivalence was proved with scan disabled, and the scan outputs were not
  compared. The project's scan simulation shifts every chain instead.
* IR drop is static, with ideal supplies at the power pins. Glitch power is
  not in the power figures, since the activity comes from a run without
  cell delays, and the SRAMs' power is what their views state.
