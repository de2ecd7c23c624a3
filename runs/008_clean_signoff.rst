Clean-checkout sign-off run
===========================

This run is the first ``make signoff`` from a clean checkout. A clone of
commit fc64e2b ran ``make grt``; the clone was then brought to commit 8cc883b,
whose changes touch only the final stage, the ECO stage, the final checks,
the README and the pending list, so the stage stamps kept synthesis to
global route, and ``make signoff SIGNOFF_ARGS=--record`` went on from there
at 8 threads. The RTL is that of the freeze (commit b2fc736). Against run 007
the flow has the denser grid, buffers on the scan ports, wide clock leaves
cut, the low flop aim at 323 ps and a 15% slew margin.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, placement
     - 107, 129, 355
     - 34 scan ports buffered; placed WNS +5.6 ps after the stage's repair
   * - clock tree
     - 486
     - 7 wide leaves cut, 126 leaves lifted, flops 318.0 to 345.7 ps at
       the tree; clk_fab 325.1 to 328.5 ps
   * - global route
     - 908
     - no overflow; M2 31.1%, M3 30.4%, M4 21.9%, M5 7.9% used
   * - detailed route
     - 2,898
     - 24,610 violations after the first iteration, then 5,153, 4,419,
       217, 8, 1, 1 and 0
   * - final
     - 269
     - 52,758 cells, 7,068.4 um2; GDS written

A first try of this run beside another flow run was killed by the kernel
in detailed routing, which takes about 25 GB at this size, so only one
detailed route runs at a time on this machine.

The sign-off run (``signoff run signoff/mbd.toml -j 8 --record``) passed
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, clocks, electrical, sdc, constrained, exceptions, goals and
record. Lock was not applicable in the clone. The one miss:

::

    FAIL  slack   setup/func/SS: -0.024109 ns (at least 0),
          u_topk/entry_valid[11]$_SDFF_PP0_/QN to u_topk/tree_level1[0][82]$_DFF_P_/D;
          57 of 15969 endpoints miss, by 0.3886 ns in all
    figures: cell_area_um2=7068.4 wire_length_um=4.6224e+05 power_mw=190.61
             setup_slack_ns=-0.024109 hold_slack_ns=0.002871

The worst path runs from a topk entry's valid flop through a BUFx10 with 53
loads into a NOR2x1 that drives nine loads in 214 ps, then nine more gates
of the first tree level. The other four checks that the run printed as
failed (ir, clocks, electrical, record) failed only on rows of the pending
list for run 007 misses that this layout no longer has: IR drop, clock
slew at TT, signal slew, scan port buffers and hold now pass. The drop is
1.13% on VDD and 1.92% on VSS, the clock slew at TT 43.0 ps, and hold +2.9
ps at FF.

Project checks in the same ``make signoff``:

::

    corner mode  clock    insertion   skew sram_lead port_min port_max
    SS     func  clk_core     345.0   63.8      33.1    305.8    328.9
    SS     func  clk_fab      319.1    4.1         -    315.0    319.1
    FF     func  clk_core     237.5   49.6      20.7    204.7    222.4
    MISS SS func clk_core: SRAM clock pins 33.1 ps ahead of the flop mean, outside 35 to 40
    hold_buffers: 2815 buffers, 205.2 of 7068.4 um2 of standard cells, 2.90% (limit 10%)
    vt_share: 731 SLVT of 52758 standard cells, 1.39% (limit 25%)
    scan_sim: 17 of 17 chains pass
    check_floorplan: all checks passed

The port registers now arrive from 305.8 ps at SS, inside the 300 to 350
ps rule. The SRAM clock pins are 33.1 ps ahead of the flop mean at SS, 1.9
ps short of the plan's 35 ps, and stand in the pending list.

``make signoff`` ended with ``signoff: failed: signoff-run clock-report
scan-sim-bad``, exit 2. The sign-off run failed on the setup miss and on the
stale rows of the pending list, which now lists this run's misses: the same
configuration and layout then read electrical and clocks PASS and slack
OPEN (``--only slack,electrical,clocks,ir,record``). The clock report failed
on the SRAM lead. One of the four bad netlists of ``scan-sim-bad`` crashed
instead of failing, because it looked for a cell driving ``scan_out[16]``
and this netlist drives the port through an assign from the new port
buffer; the case now follows assigns, and fails with "ends on synchronizer
stage" on the netlists of both runs 007 and 008. The other three bad scan
netlists and the bad reset netlist failed with their messages, and the
scan shift and reset simulations passed.

The whole sign-off run was then repeated on this layout from commit efc96c3
(with the pending list above and the run's record): ``SIGNOFF OPEN mbd (not
signed off): 28 passed; open: slack``, lock and record included.
