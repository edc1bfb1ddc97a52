.. ===========================================================================
.. 004-top-six-lanes.rst : top floorplan and placement at six lanes
.. ===========================================================================

==========================================
Run 004: top placement at six lanes
==========================================

The top was floorplanned again for two rows of three lanes (specification,
section 6.3) and placed with ``make top-place`` at four threads, at SS with
the grade derates, 5% OCV, 33 ps of uncertainty and ideal clocks. The lanes
are timed by the models written from the lane's layout, so the figures are
estimates.

The first floorplan placed at -52.3 ps. Repair buffers that were inserted
inside the strip fences belonged to no group, and legalization pushed them up
to 150 um into the spine. The 924 buffers are now added to the fence that
they stand in, which gave +108.4 ps.

After the reset synchronizer's bypass was built from kit cells, the same
flow gave -324.5 ps. The worst path was the read-data broadcast:

::

    Startpoint: u_axi_read.rd_data[151]  (SDFHx1, QN slew 303.8 ps, 176.6 ps)
    Endpoint:   u_lane2/rd_data[151]
    data arrival time   1378.6
    data required time  1054.0
    slack              -324.5 (VIOLATED)

One register bank fed all six lanes from weak scan-flop outputs over about
460 um, and its repair chain crossed the lane rows five times, because
legalization moved buffers left over a lane to the nearest free row. The
+108.4 ps of the earlier run was a good draw: identical inputs gave -190 to
+31 ps. The fixes and their effect are below.

==================================================  ============  ============================
Change                                              WNS (ps)      Note
==================================================  ============  ============================
One read-data register for all lanes                -324.5        TNS -1,142 ps
One copy a lane column, with its load enable        -434          Enable fans out to 768 flops
One copy a column, loading every cycle              +31.0         Draws -190 to +31 before
Cells moved off lane rows, second setup repair      +94 to +120   Three draws
Estimates from the extraction rules                 +118 to +142  Four draws
Final lane views                                    +95.7         Draws +59.9 to +95.7
==================================================  ============  ============================

The copies cost 518 flip-flops and 768 cells (35,289 to 36,057 cells at
synthesis). The placed top has 0 congested global-route cells.

A trial of the clock tree and routing on this placement, with copies of the
lane's stage scripts, routed with 0 violations and gave -0.3 ps at SS (a
scan input into the ``pclk`` flip-flops, timed under the crossing bound) and
+66.1 ps on ``clk_core``, +10.0 ps and +4.2 ps of hold at SS and FF, a
largest clock slew of 50.9 ps against 50, and 99.992% of non-leaf clock wire
on M6 and M7 (0.107 um of M5 at a lane's clock pin). The trial's scripts are
not yet the flow's, so these figures are not a result of ``make``.
