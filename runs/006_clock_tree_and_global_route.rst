Clock tree and global route
===========================

This run took the RTL and flow of commit ef6f265 (the RTL of 492922a, the
placement stage with its setup repair) through ``make grt`` at 8 threads.
Detailed routing was started after it and had not finished when this record
was written, so nothing here is routed or signed off. Figures are at SS for
setup and FF for hold, on the flow's constraints (``scan_en`` and
``test_mode`` free), from the stages' own reports.

The first trees, built by scratch sessions on a placed database, put the
flop mean at 379 to 384 ps with LVT buffers, because the ``clk_core`` pin's
own BUFx2 driver drove the 80 um trunk to a root buffer in the middle of the
die. The clock stage now drives the trunk with a BUFx12 at the pin, adds root
pads one at a time while the latest flop stays under 338 ps, lifts leaves
whose earliest flop is under 308 ps, swaps the group clock gates to a drive
of 4, and hangs the SRAM clock pins, taken off the nets before the tree
builder runs, on a branch of their own from the trunk's end, with a driver
for each cluster, aimed at 35 to 40 ps ahead of the flop mean.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, placement
     - 131, 155, 388
     - as run 004
   * - clock tree
     - 519
     - trunk 296.7 ps, one root pad 318.5 ps, 208 leaves lifted; flops
       308.0 to 335.6 ps; clk_fab 326.9 to 332.2 ps with 11 pads; SRAM
       clusters 32.1 to 41.1 ps ahead of the flop mean
   * - global route
     - 487
     - no overflow on any layer, 567,495 um of wire

After the tree's repair the worst setup slack was -60.6 ps and after the
global route's repair -16.4 ps (TNS -0.63 ns). Every failing path in both
runs from ``scan_en`` to the scan-enable pins of clk_fab flops, a path that
only the flow's constraints time (the clk_core to clk_fab bound of 1,000 ps
against the input delay at the reference pin); clk_core's own worst slack
was +0.06 ps, at a table clock gate's enable. Hold was +9.0 ps with 2,526
hold buffers (251.4 um2, 3.55% of the 7,081.9 um2 of cell area), and SLVT was
741 of 52,137 cells (1.42%).

Not done in this run: detailed routing to its end, the GDS, the clock report
per sink class from the final layout, and the whole sign-off run. The
hysteresis fix of run 005 came after it, so the next pass starts from
synthesis.
