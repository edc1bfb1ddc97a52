.. ===========================================================================
.. release_notes.rst : releases of the decompressor
.. ===========================================================================

===============================
Stonecrop-DCMP release notes
===============================

Release 1.7 is the six-lane texture-page decompressor ``dcmp_top`` with
its hardened lane ``dcmp_lane``, on ASAP7 with the automotive long-life
grade at 900 MHz, at commit 3d166f1. Its figures come from the release
run (run 017), which ran ``make signoff`` on a clean checkout of commit
6213f0a with an empty build folder, from synthesis to GDS, the hand-off
views, both levels' whole sign-off and the project's checks, and from the
lane's whole sign-off run again on commit 3d166f1. That commit adds the
bench's three new runs to the lane's bench list, and changes nothing that a
layout or the top's sign-off reads.

Release 1.7 mends three RTL faults of release 1.6. At a chunk's end a lane
now stops requesting the rest of the chunk's segments and drops only what
it had already requested, where it had read each segment to its end and
held the next chunk and the page's end for those reads. The drain before an
abort now waits for the copy pipeline, so a page whose error is found as its
last chunk ends sends every data beat decoded before the error. The core
half of the APB handshake now performs an access only out of ``presetn``'s
reset, so ``presetn`` alone no longer repeats a write that was already
performed. Both levels were run again from synthesis with the flow,
constraints, floorplans, grids and clock scripts of release 1.6, and the
top's pins stand on the frozen pin map.

1. Verdicts
===========

The verdicts of the release run are below.

===============================  =======================  ==================================================
Run                              Verdict                  Open or failed
===============================  =======================  ==================================================
Lane, whole sign-off             SIGNOFF OPEN, 27 passed  goals (throughput)
Top, whole sign-off              SIGNOFF OPEN, 27 passed  levels, goals (throughput)
Project checks                   9 of 10 pass             timing models against flat timing (``model_timing``)
Lane, ``signoff run --release``  SIGNOFF FAIL, 28 passed  goals (throughput)
Top, ``signoff run --release``   SIGNOFF FAIL, 28 passed  levels, goals (throughput)
===============================  =======================  ==================================================

The design is not signed off. The top's levels check is open because the lane's
verdict is open, and the lane's only open item is the throughput goal. Both
whole runs of the lane ended with that verdict. The first, on commit 6213f0a,
left one surviving mutant (24) that only the new stream_tail run catches, and
the second, with that run in the lane's list, caught all 30. The release run
was made with ``SIGNOFF_ARGS=--record``, and the lane's second run wrote the
lane's rows of the table of sign-off figures (``runs/signoff.csv``) again.

The main figures are below. Timing is from each level's sign-off in the
functional mode with the grade's derates.

===================================  ==========================  =============================
Figure                               Lane                        Top
===================================  ==========================  =============================
Setup WNS at SS                      +65.5 ps                    +12.9 ps
Hold WNS at FF                       +8.9 ps                     +14.5 ps
Worst data slew at SS (limit 80 ps)  74.8 ps                     62.7 ps
Clock slew at SS (limit 50 ps)       39.9 ps                     40.8 ps
Static IR drop (limits 1% and 2%)    0.41%                       1.97%
Power, workload run at TT            43.5 mW                     296.1 mW
Cells from synthesis                 40,825                      46,439 (291,389 at six lanes)
Die                                  182.736 x 130.680 um        676.080 x 338.040 um
Bench throughput (goal 4.0)          1.642 bytes a cycle a lane  the same bench
===================================  ==========================  =============================

The project's checks read skew through the hierarchy at 39.9 ps at SS and 31.1
ps at FF, flat setup at SS at +23.1 ps and flat hold at FF at +8.9 ps, the IR
drop of both levels added at 2.38%, and an SLVT share of 3.27%. The clock slew
figures are the project's check on sign-off's parasitics. The model check fails
at both levels with the figures of its pending row (section 3), so ``make
signoff`` fails.

2. Hand-off contents
====================

``make views`` builds the hand-off files from the routed databases into
``build/handoff/``, and ``make signoff`` runs it. None of them is
committed. They are listed below, and the integration notes, sections 1
and 9, describe them. Against release 1.6 every file of both levels
changes with the new runs, except that the top's pins stand where release
1.3 put them (integration notes, section 3). The manifest names run 017,
commit 6213f0a and a clean tree.

==============================  ===========================================================
Files                           Content
==============================  ===========================================================
``dcmp_top.gds``                Top layout, with the lane's layout merged into every lane
``dcmp_lane.gds``               Lane layout
``dcmp_top.lef``                Top abstract, with the frozen pin map
``dcmp_top_{SS,TT,FF}.lib``     Top timing models, one for each corner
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

The open items of release 1.7 are those of its pending list, each with
its figure and cause, and the project's checks that it names.

* Throughput, both levels: 1.642 bytes a cycle a lane against 4.0 (1.941
  over the sum of page times, against the cycle model's 1.982). At one
  literal a cycle, which the architecture fixes, the reference set's 42%
  literals bound a lane near 2.36 (run 002). Three attempts were made and
  measured: the plan (1.625), the parse that weighs decode cycles (the
  model's 1.98 over page times, 1.68 without it), and six line credits
  with a token queue of eight in RTL (run 011), whose bubbles release 1.3
  removed (run 013). More credits pass the top's size limit (48,000 cells)
  at seven.
* The bench's cycles run, a listed miss outside the sign-off lists: 2 of
  the 16 reference pages (rgba8-normal-bricks and rgba8-normal-weave) take
  11.6% and 8.5% more cycles than the cycle model predicts in the workload
  run, against the specification's 5%. Their slower side changes from
  chunk to chunk, which the model's page-wide maximum leaves out, and the
  15 tokens that a lane holds do not carry the token side through (run
  013, section 3).
* Timing models against flat timing, against 1 ps: setup at FF reads up to
  3.0 ps better through the lane's models and 7.9 ps through the top's,
  because the grade's clock aging derate at FF falls on a model's folded
  launch clock as the data derate; the top's descriptor inputs read hold
  up to 2.0 ps better at SS once their input transition grows; and the
  reset pins' bound, which the constraints give without the clock's
  latency, reads 351.9 ps better through the top's model. The integration
  notes, section 9, give the allowance for chip timing, and the reset arcs
  of the top's models that chip timing sets false (run 017).

Beyond the pending list, the SRAMs have only typical views, so every figure
that times a path through an SRAM is an estimate (integration notes, section
11), and so is every figure of both levels' timing models. The top's IR
drop of 1.97% is close to its 2% share, its setup margin is +12.9 ps on the
path from ``m_axi_arready`` to the AXI read manager's count register, and
the lane's worst data pin reads 74.8 ps against 80 ps. The top's last repair
aims every data pin under 60 ps, and its worst reads 62.7 ps on a net that
the repair routed again. The top's mutant draw leaves five survivors (5, 11,
14, 110 and 111), the changes that run 007 showed to be equivalent at the
ports; the lane's draw leaves none. No bench run ends a chunk in the cycle
in which a burst of the chunk's segment is granted, so the fetch unit's
branch for that case is not exercised in the release run; a bench page of
run 018 meets it on the token stream (section 4). A lane that copies whole lines alone
takes 33% more cycles than the cycle model, since six line credits do not
cover the round trip through the concentrator (run 013, section 2). Two of
the lane's compare points in equivalence rest on random cycles (section 4).
A page whose streams state bytes past their coded bits ends later than
without them (specification, section 2.2).

4. What was run and what was not
================================

The release run (run 017) was ``make signoff THREADS=8 SIGNOFF_ARGS=--record
RUN=017`` on a clean checkout of commit 6213f0a with an empty build folder. It
built both levels from synthesis to GDS, built and checked the hand-off views,
ran the whole sign-off of the lane and then of the top, and then the project's
checks: clock slew, clock layers, skew through the hierarchy, flat timing, the
timing models against flat timing, SLVT share, IR sum, floorplan, scan shift
and the four-state simulation. It started at 17:23 UTC, the hand-off views
passed their check at 17:32, the lane's sign-off ended at 18:02 and the top's
at 19:26, and the project's checks ended at 19:58 UTC with the model check
failed. The lane's whole sign-off ran again on commit 3d166f1 from 19:43 to
20:12 UTC, once the top's had ended, beside the project's checks.

``signoff run --release`` ran on the lane from 20:15 to 20:43 UTC, on a
checkout of commit 873c982 (release 1.7's documents on commit 3d166f1) with
the release run's build, and ended SIGNOFF FAIL on the throughput goal,
which is open in a normal run; its other 28 checks passed, the record check
included, which compared 84 figures with the table of sign-off figures. It
was run on the top in run 018, from 21:33 to 22:52 UTC, on a checkout of
commit e1ed12a (release 1.7 with documents only) with the release run's
build, and ended SIGNOFF FAIL on the throughput goal and on levels, which
read the lane's release-mode verdict; its other 28 checks passed, the
record check included (85 figures). Run 018 also adds a bench page to the
stream_tail run whose chunk ends meet a grant of their own segment's burst,
and ran both levels' whole sign-off with it on the release run's layouts
(commit 9605820): the verdicts and every figure equal the release run's
but coverage, which rose to 99.3% of lines and 98.6% of branches in the
lane and 99.5% and 98.9% at the top. The release run does not include
the bench's listed misses (``make sim-misses``) or the project checks' runs
on their planted faults. No chip-level timing has read the models. CI
(``.ci/run`` with an empty HOME and ``THREADS=4``) passed on commit 6213f0a
in 20 minutes, on commit 873c982 in 19 minutes, on commit e1ed12a in 19
minutes and on commit 9605820 in 20 minutes.

Not run or not judged, from the sign-off reports:

* DRC ran on a sample of each die's windows (54 of the lane's 266, 463 of
  the top's 2,312), and markers in the rules that stock blocks also break
  are not judged. The SRAMs have no layout and count as their LEF pins.
* The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. The top's LVS traces each lane
  to its pins only.
* Equivalence was proved with scan disabled, and the scan outputs were not
  compared. The project's scan simulation shifts every chain instead.
* Of the lane's final netlist against its RTL, 29,171 of 29,173 compare
  points were proved. The other two (``u_fetch.seg_over`` and one bit of
  the table builder's code-length sums) rest on 20,000 random cycles, which
  found no difference. The top's were all proved.
* IR drop is static, with ideal supplies at the power pins. Glitch power is
  not in the power figures, since the activity comes from a run without
  cell delays, and the SRAMs' power is what their views state.

5. Release 1.6
==============

Release 1.6 was commit 6f9fd18, signed off in run 016, with the RTL of
release 1.5 and a last repair on the top's extracted layout that held its
worst data pin to 60.0 ps at SS. Its lane ended SIGNOFF OPEN on the
throughput goal alone and its top SIGNOFF OPEN on levels and the throughput
goal, with setup at +16.8 ps and hold at FF at +16.4 ps; nine of ten project
checks passed, the model check failing. Its top's ``signoff run --release``
ended SIGNOFF FAIL on levels and the throughput goal with 28 checks passed
(run 016, section 4). Its RTL holds the three faults that release 1.7 mends
(run 017, sections 1 to 3).

6. Release 1.5
==============

Release 1.5 was commit d646376, signed off in run 015, with the RTL,
floorplans, top placement and lane layout that release 1.6 keeps, and a last
repair on the top's extracted layout that mended data slew only past the limit,
so that its worst data pin read 74.8 ps at SS. Its lane ended SIGNOFF OPEN on
the throughput goal alone and its top SIGNOFF OPEN on levels and the throughput
goal, with setup at +16.7 ps and hold at FF at +16.4 ps; all ten project checks
of that commit passed. Its ``signoff run --release`` was lost with the machine
that held its build, and was not run again (run 015, section 6, and run 016,
section 2).

7. Release 1.4
==============

Release 1.4 was commit 5392fea, signed off in run 014, with the RTL,
floorplans and lane layout that release 1.5 keeps and the lane's timing
models written on the router's own extraction, which read hold up to
6.6 ps better than the lane's layout. Its lane ended SIGNOFF OPEN on the
throughput goal alone and its top SIGNOFF OPEN on levels and the throughput
goal, with setup at +20.2 ps, hold at FF at +16.6 ps and data slew at
64.8 ps at SS; all nine project checks passed. ``signoff run --release``
ended SIGNOFF FAIL at both levels, on the throughput goal and at the top on
the lane's verdict (run 014, section 5).

8. Release 1.3
==============

Release 1.3 was commit 7a78b66, signed off in run 013, with the RTL that
release 1.4 keeps: a returned line credit counts at once, the concentrator
drains a lane at one beat every two cycles, and a decoded token and its
literals pass empty queues in the token sequencer. Its figures are those of
release 1.4, whose layouts equal it, except that its top's pins were placed
beside their registers by the build and moved 1,093 of 1,144 pins against
release 1.2, and that its hand-off had no abstract or timing model of the
top. ``signoff run --release`` ended SIGNOFF FAIL at both levels, on the
throughput goal and at the top on the lane's verdict (run 013, section 6).

9. Release 1.2
==============

Release 1.2 was commit dc83b4f, signed off in run 012, with the RTL of
release 1.1 and the top's clock tree above the leaves drawn by script. Its
lane ended SIGNOFF OPEN on the throughput goal alone and its top SIGNOFF
OPEN on levels and the throughput goal, with setup at +35.4 ps, hold at FF
at +14.6 ps, data slew at 67.2 ps and skew through the hierarchy at 45.6 ps
at SS; all nine project checks passed and the bench read 1.637 bytes a
cycle a lane. ``signoff run --release`` ended SIGNOFF FAIL at both levels,
on the throughput goal and at the top on the lane's verdict (run 012,
section 5).

10. Release 1.1
===============

Release 1.1 was commit c3d247b, signed off in run 011, with the RTL and lane
layout that release 1.2 kept and the tree builder's clock tree at the top. Its
lane ended SIGNOFF OPEN on the throughput goal alone and its top SIGNOFF OPEN
on levels and the throughput goal, with setup at +27.1 ps, data slew at 77.3 ps
and flat hold at FF at +0.3 ps; all nine project checks passed. ``signoff run
--release`` ended SIGNOFF FAIL at both levels, on the throughput goal and at
the top on the lane's verdict (run 011, section 6).

11. Release 1.0
===============

Release 1.0 was commit c0a8431, signed off in run 009. Its lane ended
SIGNOFF OPEN on the throughput goal alone and its top SIGNOFF OPEN on data
slew (9 pins at SS up to 105.7 ps, on nets across a row of lanes), levels
and the throughput goal. Of the project's checks, flat timing failed on
hold at FF (-3.3 ps). ``signoff run --release`` ended SIGNOFF FAIL on the
lane's throughput goal, and was not run on its top. Run 009 gives its
figures.
