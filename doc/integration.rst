.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

================================
Stonecrop-DCMP integration notes
================================

1. Deliverables
===============

The block is handed over as the views below, all built by ``make`` from this
repository by the targets that the README lists.

==============================  ==========================================================
View                            Content
==============================  ==========================================================
``dcmp_top.gds``                Top level with the eight lanes merged
``dcmp_top.lef``                Abstract of the top for the SoC floorplan
``dcmp_top_{SS,TT,FF}.lib``     Timing views, each written with one corner loaded
``dcmp_top.v``                  Final netlist, lanes as instances of ``dcmp_lane``
``dcmp_top.spef``               Parasitics at each corner
``dcmp_top.func.sdc``           Constraints of the functional mode (shift mode alike)
``dcmp_lane.*``                 The same views of the lane, as the top consumed them
``constraints/grade.tcl``       The script that applies the automotive grade to the kit
==============================  ==========================================================

2. Clocks and resets
====================

``clk_core`` (900 MHz) and ``pclk`` (100 MHz) are asynchronous. Both pins are
on the west edge, ``clk_core`` at the height of the spine. The block's tree
balances every flip-flop of both levels to within 100 ps. The SoC must give
each reset at least its minimum length (interface document, section 5) and
must reset the AXI fabric, the descriptor source and both cache slices
together with ``rst_core_n``. ``presetn`` may be applied alone at any time.

3. Port budgets
===============

The block meets its ports within the budgets below, measured from the mean
clock arrival at its registers. The SoC's wires and logic outside must fit in
the remainder.

=====================  =====================  ===========================
Interface              Edge                   Budget outside the block
=====================  =====================  ===========================
AXI4 read manager      North                  610 ps
Page descriptors       West                   610 ps
Fill ports             South                  445 ps
APB and ``irq``        West                   5 ns (``pclk``)
Scan, shift mode       West                   4 ns
=====================  =====================  ===========================

4. Power
========

The top's grid is a mesh on M8 and M9, to be fed at points on a 50 um grid for
each rail, as the SoC's bumps stand. Static IR drop is at most 2% at the top
and 1% in each lane. Signals route on M1 to M7, so the SoC may route over the
block only on M8 and above, between the power straps.

5. Test
=======

Scan chains are listed in the interface document, section 1. In shift mode
``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz. The chains
never mix clocks and never end on a synchronizer's first stage.
