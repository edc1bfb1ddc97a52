.. ===========================================================================
.. 003-trial-placement.rst : first placement of both levels
.. ===========================================================================

======================================
Run 003: first placement, both levels
======================================

Both levels were taken through floorplan, power grid, scan swap, stitching
and placement (``make lane-place top-place``, four threads) on the first
synthesized netlists, with the top still at eight lanes. Timing is at SS with
the grade derates, 5% OCV and 33 ps of uncertainty, placement parasitics and
ideal clocks. The top was timed with the lane's timing model written from the
lane's placement, on typical-only SRAM views, so its figures are estimates.

The lane met its target at the first attempt. The top needed four changes,
listed with their effect below.

================================================  ========  ===============================================================
Top, eight lanes                                  WNS (ps)  Cause
================================================  ========  ===============================================================
Port registers alone fenced into the strips       -788      Queues and their control pulled away from the port registers
Strip fences hold the queues and their logic      -302      South strip of 10.8 um spread the 301-bit queues across the die
South strip 32.4 um, pins moved beside registers  -101      No setup repair in the placement stage
Setup repair after design repair                  +4.2      Met
================================================  ========  ===============================================================

The figures of the last run of each level are below.

============================  =================  =================
Figure                        dcmp_lane          dcmp_top (8)
============================  =================  =================
Die (um)                      182.736 x 130.680  759.024 x 379.620
Aspect                        1.398:1            1.999:1
Utilization at floorplan      56.05%             lanes as macros
Utilization after placement   64.39%             71.70%
Cells after placement         51,045             74,438
Scan flip-flops               9,192              12,812
SLVT share                    2.2%               2.1%
WNS / TNS at SS (ps)          +66.7 / 0          +4.2 / 0
Congested global-route cells  0                  0
============================  =================  =================

The lane's outline follows from 5,613.9 um2 of cells and 7,022.4 um2 of
SRAMs at 56%, a core of 178.416 x 126.36 um. The six SRAMs stand on the south
edge: both table SRAMs stacked at the west end, then the four window banks in
facing pairs, so that the copy engine's rotator and hazard logic sit in the
channels between them. All signal pins are on the north edge.

The eight-lane top was superseded by the choice of six lanes (run 001), and
its floorplan is redone for two rows of three (run 004).
