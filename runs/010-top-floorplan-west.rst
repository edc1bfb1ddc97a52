.. ===========================================================================
.. 010-top-floorplan-west.rst : strips in the west column, data slew closed
.. ===========================================================================

==================================================================
Run 010: the top's strips in the west column, data slew closed
==================================================================

This run moves the top's boundary strips into the west column, so that no
net of the top crosses a row of lanes, and splits the clock ECO's buffers.
The trials ran at four threads (``make lane top THREADS=4``), and the
flow's figures below are from its own reports, whose final extraction is
OpenROAD's with each via cut priced, as sign-off extracts. The lane was
rebuilt on the same commits and its SS report did not move. The chosen
layout was then rebuilt at eight threads, the project's thread count, and
judged by the sign-off command's electrical, slack, IR, routing and clock
checks, run alone (section 6). No whole sign-off was run on it.

1. Cause
========

Run 008 traced the data slew misses to the 935 or so nets between the spine
and the north and south strips. Each crosses a row of lanes, 134 to 140 um
long, where no repeater can stand, either down a 7.8 um channel on M5 or M3
or on a packed M7 track over the lanes. No routing rule kept every crossing
net on a free M7 track. The last build of the main line (commit c0a8431)
still read ten data pins over 80 ps at SS in the flow's final report.

::

    _40594_/A                              80.00  105.72  -25.72 (VIOLATED)
    _40473_/A                              80.00   99.01  -19.01 (VIOLATED)
    load_slew30303/A                       80.00   96.97  -16.97 (VIOLATED)
    load_slew28432/A                       80.00   96.28  -16.28 (VIOLATED)
    load_slew34450/A                       80.00   93.45  -13.45 (VIOLATED)

In that build's final DEF, 754 nets had wire over a lane (deeper than 5 um
from its edge) or down a channel, most of them on M7.

2. Floorplan
============

The strips now stand at the two ends of the west column, under their
pins. The AXI pins stay on the north edge and the fill-port pins on the
south edge, both held to the width of the column (x up to 109.08 um), and
the other pins stay on the west edge. A strip net runs from the spine along
its own length to the column and then north or south inside it, where
placement and repair can put buffers on it. The lanes reach the core's
north and south edges, so the die keeps its outline and the spine takes
the height that the strips gave up.

The sizes derived by the floorplan are listed below.

===========================  ==================  ==================
Item                         Main (c0a8431)      This run
===========================  ==================  ==================
Die                          676.08 x 338.04 um  676.08 x 338.04 um
West column                  108.0 um            108.0 um
South strip                  17.28 um, die wide  52.92 um of column
North strip                  9.18 um, die wide   4.86 um of column
Spine                        45.90 um            72.36 um
Wires at the busiest cut     808                 1,738
Share of M4 and M6 tracks    52%                 70%
===========================  ==================  ==================

The die is now taken from the outline goal (228,550 um2 at 2:1), and the
spine gets what the two rows of lanes leave. The busiest cut counts every
strip port bit (326 north, 604 south), since all of them now run along the
spine. At the 52% share that the settings take from the eight-lane top,
that asks for 97.7 um, more than the spine has, and the floorplan warns. The estimate counts the AXI read
data twice, once as port bits and once as the read bus, and the global
route showed no shortage: 5 gcell edges over the adjusted capacity, all
with free tracks, against 1 on the main line, and the detailed route ended
without a marker. A strip's height now follows from its cells alone, over
the width of the column.

The margins between the lane rows and the die's north and south edges are
closed to M2, M4 and M6, so that no net from the spine can climb over a
lane on M7 and run along a margin to a strip pin, a way as short as the
one through the column and with no room for a repeater. In a trial without
them (trial 3) no net used the margins either, but the layout placed
differently and ended with 10 ps less setup slack at SS and more congested
gcell edges, so the blockages were kept. The cause of that difference in
placement was not traced.

3. Clock
========

With the strips in the column the tree no longer reaches across the lane
rows, and the flow's skew at SS fell from 47.3 ps to 25.9 ps. One net above
the leaves (``clknet_11_22__f``, seven leaf buffers spread over 43 by
40 um) read 49.8 ps on the extracted layout. The clock ECO gave it a single
buffer halfway to its loads, as before, and it still read 49.4 ps, so the
worst clock slew stood 0.6 ps under the limit.

The clock ECO now splits a net over its aim that has four loads or more
across the wider spread of its loads and gives each half its own buffer at
its centre. A net with fewer loads keeps the halfway buffer. The net above
then read 42.6 ps at SS, under the ECO's 44 ps aim, and no other tree net
passed 42.6 ps. This is the only change in the common flow; the lane has no
clock ECO stage.

4. Results
==========

The figures below are from the flow's final reports, each corner in a
session of its own on the final extraction. Trial 1 is the floorplan alone
(commit 6dee0b5) and trial 2 adds the split clock buffers (commit a8c8bde).
The last commit of the branch (aede129) changes comments and a setting's
name only, and its build gave trial 2's figures to the digit.

====================================  ==============  ==============  ==============
Figure                                Main (c0a8431)  Trial 1         Trial 2
====================================  ==============  ==============  ==============
Data pins over 80 ps, SS / TT / FF    10 / 6 / 5      0 / 0 / 0       0 / 0 / 0
Worst data slew, SS                   105.7 ps        61.9 ps         61.9 ps
Setup WNS, SS                         +4.4 ps         +19.4 ps        +19.6 ps
Hold WNS, FF                          +6.6 ps         +9.8 ps         +14.6 ps
Hold WNS, SS                          +23.9 ps        +41.4 ps        +42.4 ps
clk_core slew max, SS / TT / FF       43.3 / 40.9 /   49.4 / 45.0 /   42.6 / 35.4 /
                                      40.8 ps         44.5 ps         34.7 ps
clk_core skew, SS                     47.3 ps         25.9 ps         23.5 ps
Skew through the hierarchy, SS        66.9 ps         30.5 ps         28.2 ps
Nets over a lane or down a channel    754             0               0
Router markers                        1               0               0
Cell area (final)                     10,587 um2      10,682 um2      10,682 um2
====================================  ==============  ==============  ==============

At placement, before the tree, the top read +165.4 ps of setup slack
against +99.7 ps, 41 slew and load violators against 598, and 73 cells moved
off the lane rows by legal placement against 536. The worst data pins at SS
in trial 2 are the inputs of repair buffers.

::

    worst input pin slews:
         61.9 load_slew43405/A
         61.7 load_slew43398/A
         60.3 load_slew31755/A
         59.7 rebuffer18696/A

The known M6 marker at ``u_lane2`` is gone. It stood between the south
strip's M6 strap and the lane's edge, and no strip now lies under the
lane.

5. Trials
=========

The trials made are listed below.

=====================================  ===========================================================
Trial                                  Finding
=====================================  ===========================================================
Strips in the west column, margins     All data slew met with 18 ps in hand; clock slew 49.4 ps
closed (trial 1)                       on one net that the ECO's single buffer did not mend
Trial 1 with the clock ECO's split     Clock slew 42.6 ps; every other figure as trial 1 or better
buffers (trial 2)
Trial 2 without the margin blockages   No net in the margins or over a lane; data slew 0 / 0 / 0
(trial 3)                              (worst 64.5 ps), setup +9.3 ps at SS, hold +15.9 ps at FF,
                                       clock slew 42.9 ps, 23 gcell edges over the adjusted
                                       capacity, cell area 10,830 um2
=====================================  ===========================================================

Spreading the strips' pins along the die so that each crossing net finds a
free M7 track was not tried. It would leave 135 um wires with no repeater
whose slew rests on the router's choice of neighbours, which run 008's
routing rules could not fix.

6. Eight threads and sign-off checks
====================================

Rebuilt at eight threads, the top gave trial 2's flow figures to the digit
at every corner. The floorplan check now wants each strip at its core
edge and west of the lanes; it passes on this layout and fails on the
floorplan of commit c0a8431, whose strips span the core (``north_strip_um``
and ``south_strip_um``). The sign-off command ran its electrical, slack,
IR, routing and clock checks alone on this layout (``signoff run
signoff/dcmp_top.toml --only electrical,slack,ir,routing,clocks``, in a
folder of its own), with the lane's release-run views.

::

    FAIL  electrical   13 of 14 items passed, 2903 s
            fail pending/*: nothing fails under the pending row dcmp_top:electrical: remove the row
    PASS  slack        39 of 39 items passed, 2904 s
    PASS  ir           2 of 2 items passed, 3516 s
    PASS  clocks       16 of 16 items passed, 4553 s
    PASS  routing      6 of 6 items passed, 4915 s
    figures: wire_length_um=1.0173e+06 period_ns=1.111 setup_slack_ns=0.02053 hold_slack_ns=0.014627

Electrical fails only on its pending row, under which nothing now fails,
so the row is removed. The figures against the release run's sign-off of
commit c0a8431 (run 009) are below.

===========================  =================  ============
Sign-off figure              Release (run 009)  This layout
===========================  =================  ============
Data pins over 80 ps at SS   9                  0
Worst data slew at SS        105.7 ps           62.0 ps
Setup WNS at SS              +4.7 ps            +20.5 ps
Hold WNS at FF               +6.6 ps            +14.6 ps
Static IR drop, VDD and VSS  1.91%, 1.93%       0.62%, 0.57%
===========================  =================  ============

The IR drop fell by two thirds, and its cause was not traced.

7. Not done in this run
=======================

* No whole sign-off ran on this layout: DRC, LVS, power, the bench and the
  netlist checks, and the levels and goals checks are unjudged on it.
* The project's clock slew, clock layer, skew, flat timing, IR sum, scan
  and four-state checks were not run on it.
