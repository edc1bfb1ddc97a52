.. ===========================================================================
.. 001-first-synthesis.rst : first synthesis and the lane count
.. ===========================================================================

=====================================
Run 001: first synthesis, lane count
=====================================

Both levels were synthesized at the SS corner with LVT and SLVT cells, the
grade derates and the functional constraints (``make synth-lane synth-top``).
The lane is synthesized alone and the top sees it as a black box. The counts
below are of the synthesized netlists, taps and fill not included.

=================  ======  ======  ==========  ====  ========
Level              Cells   Flops   Area (um2)  SLVT  WNS (ps)
=================  ======  ======  ==========  ====  ========
dcmp_lane          38,978  9,192   5,613.9     5.0%  -27.3
dcmp_top, 8 lanes  42,629  12,821  6,837.2     2.1%  -108.4
dcmp_top, 6 lanes  35,371  10,913  5,739.1     2.3%  -4,012.9
=================  ======  ======  ==========  ====  ========

The lane is 44% over the plan's estimate of 27,000 cells. Its stream
buffers (512 bytes, 4,096 flip-flops with their write multiplexers) and the
copy engine's write queue and partial line account for most of the
difference. The top is over its estimate of 16,000 because of the
concentrator's line queues (four lines a lane) and the fill-port queues in
the south strip.

The plan sets ``LANES`` once, after the first synthesis, to bring the whole
design nearest 232,000 cells. The totals are below.

=====  ====================  ============  =============
LANES  Lanes                 Top           Total
=====  ====================  ============  =============
6      6 x 38,978 = 233,868  35,371        269,239
7      7 x 38,978 = 272,846  about 39,000  about 311,800
8      8 x 38,978 = 311,824  42,629        354,453
=====  ====================  ============  =============

``LANES`` is therefore 6, the default of ``dcmp_top``. Block throughput
stays at 4 bytes a cycle a lane as a target, 24 bytes a cycle for the
block. The top's floorplan holds two rows of three lanes.

The six-lane top's synthesis WNS of -4,012.9 ps had not been read when this
record was written; placement of the six-lane top is run 004. The
eight-lane top was placed as a trial before the choice (run 003).
