Trial placement at SS
=====================

Each placement ran ``make place`` (synthesis, floorplan, global and detailed
placement, scan swap and stitching) at 6 threads in a build folder of its own,
and read ``place_timing.rpt``, ``place_worst10.rpt`` and
``place_density.rpt``. Timing is at SS with ideal clocks, scan flops, clock
gates, 5% derates, the 10% SRAM derate and the specification's uncertainty.
Until run 004, no timing repair ran in the placement stage.

Table hash compare (37 entries)
-------------------------------

The first full-size placement missed by 102.5 ps (TNS -111.7 ns). The worst
path ran from the estimate's hash register through a buffer tree to 37
32-bit compares, the OR of the hits, the load enables and the data mux of
every entry::

    u_sketch/estimate_hash[27] -> u_topk/g_group[3].g_entry[2].hash_q[7]   -102.5 ps
      buffer tree to 74 loads a bit             345 ps
      XOR, OR5 x3, AND5 x2 (compare and hit)    386 ps

The descriptor's hash is known long before D5, so the compare moved to D4
against the table as it stands, with a single compare against the hash that
the previous descriptor loads at the same edge. The worst slack went to
-73.5 ps.

Minimum tree (36 entries)
-------------------------

The next worst path was the first stage of the candidate's minimum tree, two
32-bit compares in a row starting from an entry's count flop (-81.2 ps at 36
entries). That stage now compares all six pairs of its four inputs in one
level. The worst slack went to -44.0 ps, but the cell count rose by about
3,400, so the table went back to 32 entries (see the synthesis record).

The last step of this series moved the end of the frame off ``exp_ready``:
the state register and the interrupt status now see the last handshake one
edge later, through a register in the export, because the path from the east
pin to the trigger state in the west column missed by 44 ps.

Result at the committed RTL (32 entries)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized standard cells
     - 50,190
   * - die
     - 250.51 x 156.06 um (1.605:1)
   * - utilization
     - 54.0% (cells 6,857 um2, macros 13,764 um2, core 38,220 um2)
   * - worst setup slack, clk_core
     - -73.2 ps (TNS -23.3 ns), before any timing repair
   * - worst setup slack after ``repair_timing -setup`` on the placed database
     - +1.0 ps (4 cells changed to a faster threshold voltage)
   * - worst hold slack (ideal clocks)
     - -14.0 ps
   * - scan
     - 7,021 scan flops, 12 synchronizer stages left out, 16 chains of 433 to
       434 flops on clk_core and one of 84 on clk_fab
   * - SLVT share
     - 0%

The worst paths now start at scan flops of drive 1 (SDFHx1) that drive long
wires, with 160 to 180 ps of clock-to-output before any logic::

    u_topk/early_hit[12] -> u_topk/g_group[0].g_entry[2].count_q[4]   -73.2 ps
      SDFHx1 QN into 22.6 fF    164 ps
      INVx1 into 8.9 fF         141 ps

So the remaining miss is drive strength, not logic depth, and the setup
repair that the flow runs after the clock tree removes it. We ran that repair
on the placed database in a scratch session (setup only, two passes) to
confirm it: 803 failing endpoints went to none by 4 threshold-voltage swaps.
The target of -50 ps before repair is still missed by 23 ps, and this is
listed as open.

.. list-table:: Density of standard cells by region
   :header-rows: 1

   * - region
     - free area (um2)
     - cells (um2)
     - density
     - densest 10 um bin
   * - west column
     - 7,695.0
     - 2,263.3
     - 29.4%
     - 59.4%
   * - ring band
     - 5,021.4
     - 818.1
     - 16.3%
     - 58.3%
   * - south strip
     - 10,641.6
     - 3,775.3
     - 35.5%
     - 62.4%

Every region is well under 60% on the whole, but the densest bins are at 58
to 62% before the clock tree and repair. The layout picture shows why: the
placer packs the south strip's logic into a band across the middle of the
strip and leaves its west and east ends nearly empty, and the west column is
full in its north half. Spreading the table towards the empty ends is the
next step for the floorplan.

Not checked in these runs: hold with a built clock tree, routing, and the
shift mode.

Setup repair in the placement stage (run 004)
---------------------------------------------

Since the remaining misses were drive strength, the placement stage now runs
``repair_timing -setup`` and a detailed placement after it, and keeps the
slack from before the repair in ``place_timing_before_repair.rpt``. The same
RTL as run 003, with the flow's pins now one track wide along their layer
(for router access), placed differently:

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 004
   * - worst setup slack before repair
     - -73.2 ps
     - -8.4 ps (TNS -0.11 ns)
   * - worst setup slack after the stage
     - not repaired
     - +2.7 ps (2 cells changed threshold voltage)
   * - worst hold slack, ideal clocks
     - -14.0 ps
     - -14.5 ps
   * - utilization
     - 54.0%
     - 53.9% (cells 6,853 um2)
   * - densest 10 um bin (west, band, south)
     - 59.4%, 58.3%, 62.4%
     - 61.7%, 58.6%, 64.5%

The two runs differ by 65 ps before repair on the same RTL, which shows how
much of the earlier miss was placement of a few drive-1 flops rather than
logic depth. The worst paths after the repair run from ``scan_en``, which the
flow's constraints leave free so that shift paths get hold repair, to the
export's output registers (+2.7 ps). Every floorplan and scan check passed
on the placed database.
