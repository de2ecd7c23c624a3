First routed layout and first whole sign-off run
================================================

This run took the RTL of commit b2fc736 and the flow of commit 2cf8eb6
through every stage to GDS at 8 threads, and then ran ``signoff run
signoff/mbd.toml`` whole on the result. Figures at SS for setup and FF for
hold.

The flow settings came from a first routed layout of the earlier RTL (commit
ef6f265, the layout of run 006 taken on through detailed routing). Read
against that layout, the routed flops came out 16 ps earlier than the tree
stage had estimated and 11 ps wider, the SRAM branch 11 ps earlier, and one
gated leaf of 30 topk flops spread over 84 um had 107 ps of clock slew. So
the leaves were held within 30 um, the tree's aims were raised to 318 to
346 ps at the flops and 40 ps of SRAM lead, and repair got a setup margin of
10 ps. A first try with hold margins of 25 and then 15 ps put 4,347 to 6,871
hold buffers in, some of them HB4xp67 cells of 127 ps on nets shared with
setup paths (-62.5 ps at ``u_sketch/estimate[2]``), so the hold margin stayed
at 10 ps and only HB1xp67 and HB2xp67 are freed for hold repair.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 128
     - 50,435 cells, 6,196.6 um2 of standard cells and 13,763.9 um2 of macros
   * - floorplan, placement
     - 180, 432
     - die 250.614 x 156.600 um
   * - clock tree
     - 687
     - flops 318.0 to 342.7 ps at the tree; 2,848 hold buffers
   * - global route
     - 592
     - no overflow; M2 31.1%, M3 29.7%, M4 22.1% used
   * - detailed route
     - 2,696
     - 22,363 violations after the first iteration, none after the sixth
   * - final
     - 263
     - 53,238 cells, 7,126.0 um2; GDS written

Sign-off, whole run on this layout (before the crossing, scan and allow
entries of the configuration were written):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, size, placement, macros, grid, routing,
       power, drc, lvs, corners, parasitics, sdc, constrained, exceptions,
       goals
     - pass; coverage 99.7% of lines and 98.6% of branches; drc 0 on 84 of
       416 windows; power 191.7 mW at TT on the workload run
   * - mutants, gatesim
     - ``test=reset_ahb`` seed 2 fails on the netlists and on the RTL as
       Yosys reads it, and passes on the RTL in Verilator
   * - equiv, rtl, structure, crossings
     - fail for want of the scan, allow and crossing entries
   * - slack
     - setup -22.1 ps (``u_topk/entry_valid[5]`` to
       ``u_topk/tree_level1[0][50]``), 23 endpoints, TNS -0.216 ns; hold
       -1.1 ps at FF at an SRAM data input, 2 endpoints
   * - clocks
     - clock slew 72.3 ps at TT (limit 60) on 28 flop clock pins of topk
       group 3
   * - electrical
     - 19 pins over the 320 ps slew limit at SS, worst 351 ps; five scan
       ports meet logic without a buffer
   * - ir
     - 2.27% on VDD and 2.21% on VSS (limit 2%) at a sketch counter SRAM
   * - record
     - no row in ``runs/signoff.csv`` yet

The project's clock report on this layout read flops 298.1 / 317.5 / 343.7
ps at SS, SRAM pins 35.6 ps ahead, insertion 343.7 ps and skew 68.0 ps; at FF
skew 53.0 ps. It missed only the port-register rule (from 298.1 ps, under
300). Hold buffers were 3.22% of the cell area and SLVT 1.81% of the cells.

The ``reset_ahb`` failure was traced in waveforms of the Yosys netlist and
the RTL: the bench lowered ``ahb_hresetn`` exactly at a rising edge of
``clk_fab`` (the first case of its reset-after-toggle sweep), so the order of
evaluation decided whether that edge saw the reset. The bench now lowers it
10 ps after the edge, and its AHB reset pulses start at a falling edge of
``clk_fab``.
