Topk tree, margins and the ECO stage
====================================

This run took the post-freeze RTL (the topk tree's first level compares raw
counts, commit 5eeabb3) through detailed routing in a development folder,
with the flow of commits fa2e7a2 to 075a361: the outline held at the freeze,
the core grid's halo at 0.27 um, scan_en's setup paths out of the flow's
repairs, the SRAM lead aim at 44 ps and a 25 ps setup margin after the tree.
The output hold margin of a644a58 reached only its ECO attempt. Runs were at
8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 108
     - 47,184 cells; 19,687.3 um2 with macros, 51.3% of the frozen core
   * - floorplan, placement
     - 132, 348
     - WNS -48.2 ps before the stage's repair, +2.0 ps after
   * - clock tree
     - 516
     - setup +25.1 ps, hold +9.6 ps; SRAM clusters 41.5 to 51.9 ps ahead
       of the flop mean; 49,585 cells, hold buffers 2.96%
   * - global route
     - 363
     - setup +20.4 ps, hold +0.9 ps, no overflow (run 008: 908 s)
   * - detailed route
     - 2,772
     - 23,982 violations after the first iteration, then 4,990, 4,565,
       246, 16, 1, 1 and 0; peak 25.4 GB

The topk change closed the path that failed run 008. On the routed and
extracted layout, before any ECO, the flow read +8.1 ps of setup and
-10.8 ps of hold, the hold misses all on outputs under the new 36 ps margin.
The final stage was then run on that routed database without an ECO, and
``signoff run --only ir,clocks,slack,electrical`` judged it:

::

    setup_slack_func_SS_ns=0.008072  hold_slack_func_FF_ns=0.001106
    ir_drop_pct=1.176  (run 008: 1.92% on VSS)
    FAIL electrical: slew/func/SS 1 pin over, u_topk/.../hash_q[22]/SI 0.3239 ns (at most 0.32)
    PASS clocks, PASS ir

The clock report of the same layout:

::

    corner mode  clock    insertion   skew sram_lead port_min port_max
    SS     func  clk_core     343.4   74.3      42.8    293.5    338.5
    FF     func  clk_core     234.0   56.4      31.1    198.7    229.1
    MISS SS func clk_core: port registers arrive at 293.5 to 338.5 ps, outside 300 to 350
    MISS SS func clk_core: SRAM clock pins 42.8 ps ahead of the flop mean, outside 35 to 40

Routing took 2.2 ps of the lead here, against 6.9 ps in run 008, so the aim
of 44 ps overshot the plan's window. The SRAM paths of this layout, from our
own session on the functional constraints, were: setup into the SRAMs +209.2
ps at SS, hold into them +6.9 ps at FF, setup from them +48.7 ps at SS and
hold from them +132.2 ps at SS. A larger lead helps the second and third and
costs only the first. The earliest port registers are the 32 flops of
``u_dsc/count_hash``, at 293.5 to 297.2 ps.

ECO stage
---------

The ECO's detailed routing had laid new wires over the whole layout in run
007. Two causes were found on run 008's layout, each with a short
``detailed_route -droute_end_iter 1`` on 108 nets whose wires were removed:

.. list-table::
   :header-rows: 1

   * - case
     - guides
     - violations a third into the first pass
   * - ECO as in run 007 (all guides kept, extraction in the session)
     - 547,041
     - 830,670
   * - untouched nets' guides cleared, extraction in the session
     - 3,741
     - 844,524
   * - guides cleared, no extraction in the session
     - 809
     - 119
   * - guides cleared, extraction in the session (same 108 nets)
     - 809
     - 851,063

The ECO now extracts in a session of its own and clears the guides of every
net that keeps its wires (commit 45b6763). On this run's layout its repair
read the extracted layout as above, added 8 slew buffers and 66 hold buffers,
and routed 149 nets again; the router then stopped at 70% of its first pass
with DRT-1231 on ``u_topk/g_group[2].g_entry[6].hash_q[22]/SE``. The retry
looked for an older form of that message in the command's result, which
holds only the code, so it gave up. Commit 0fc1dbd reads the router's log and
gives such a net its wires' guides back; that retry has not run on a layout
yet.

A lift of the early port registers in the ECO was tried on this layout and
not kept: it lifted 14 leaves, put the port registers at 323.2 to 422.7 ps
on estimated parasitics and left 788 hold violations.
