Clean-checkout sign-off with the ECO stage
==========================================

This run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone, on
the post-freeze RTL (commit 5eeabb3) and the flow of run 009 with the output
hold margin and the ECO stage in the chain. The clone ran ``make grt`` at
commit a644a58 and ``make route`` at 0fc1dbd; the ECO stage then ran three
times as its script was corrected (7d248b8, then 83b111d), and ``make
signoff`` went on from there. Those later commits touch only the ECO stage,
the documents, the pending list and the checks after the final stage, so the
stage stamps kept synthesis to detailed routing. Runs were at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, placement
     - 105, 134, 422
     - 47,162 cells synthesized; starting utilization 51.3%
   * - clock tree, global route
     - 499, 364
     - setup +25.1 and +20.4 ps, hold +9.6 and +0.9 ps; no overflow
   * - detailed route
     - 2,699
     - 23,925 violations after the first pass, 0 at the end
   * - ECO
     - 1,734
     - extracted: setup +6.7 ps, hold -10.6 ps; 8 slew buffers, one
       resize, 43 hold buffers; 542 nets routed again, 135 router markers
       left after ten passes; setup +13.4 and hold +5.1 ps in its own view
   * - final
     - 220
     - 49,976 cells, 6,837.8 um2; GDS written

ECO attempts
------------

The first attempt routed only the 104 nets that the repair touched and held
at 136 router violations from its fourth pass (86 M1 and 49 M2 spacing, one
short). The second also routed the 438 nets with guides over a new cell,
fell from 4,953 to 139 violations by its seventh pass and held there; those
passes took about a minute each, up to 64. The third is the same with ten
passes. The markers it leaves lie between clock nets with the tree's
non-default rule, or a few signal nets, and the M1 and M2 rails:

::

    violation type: Metal Spacing
        srcs: net:clknet_0_clk_fab net:VSS
        bbox = (36.2110, 152.2890) - (36.2480, 152.3160) on Layer M2

Sign-off's DRC deck passed the final GDS with 0 violations.

Sign-off
--------

The sign-off run inside ``make signoff`` passed every check but ``slack``,
which failed only on the pending row for run 008's setup miss (``nothing
fails under the pending row``). With that row removed (commit bc7daa7), the
same command on the same layout read:

::

    SIGNOFF PASS mbd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.013623 hold_slack_ns=0.002706 cell_area_um2=6837.8 power_mw=192.04
    wire_length_um=4.5453e+05 timed_endpoints=32169

Figures from its report: setup +13.6 ps at SS in the functional mode and
+53.5 ps in shift, hold +2.7 ps at FF, static drop 1.13% on VDD and 1.18% on
VSS, clock slew 56.9 ps at TT, coverage 99.7% of lines and 99.7% of
branches, mutants 100% and 95%, 0 DRC violations and 78,048 markers in rules
that stock blocks break too.

Project checks in the same ``make signoff``:

::

    corner mode  clock    insertion   skew sram_lead port_min port_max
    SS     func  clk_core     342.9   71.7      42.2    292.2    339.0
    FF     func  clk_core     233.5   54.9      30.8    197.8    229.7
    MISS SS func clk_core: port registers arrive at 292.2 to 339.0 ps, outside 300 to 350
    MISS SS func clk_core: SRAM clock pins 42.2 ps ahead of the flop mean, outside 35 to 40
    port_timing: MISS FF clk_core output hold: slack -9.2 ps at exp_data[20]
                 MISS FF clk_fab output hold: slack -11.9 ps at irq (67 findings)
    model_check: inputs 0.0 ps from flat; output hold +5.5 to +23.5 ps; resets +188 to +284 ps (20 findings)
    hold_buffers: 3071 buffers, 223.9 of 6837.8 um2 of standard cells, 3.27% (limit 10%)
    vt_share: 1004 SLVT of 49976 standard cells, 2.01% (limit 25%)
    scan_sim: 17 of 17 chains pass
    topk_equiv: PASS; check_floorplan: all checks passed; views: pass

The release run, ``signoff run signoff/mbd.toml --release`` on the same
layout at commit bc7daa7, read ``SIGNOFF PASS mbd: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults``, with the record
compared.

Every bad case failed as expected. ``make signoff`` ended with
``signoff: failed: signoff-run port-timing model-check clock-report``. Each
miss stands in the pending list with its cause.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008
     - run 010
   * - setup at SS
     - -24.1 ps
     - +13.6 ps
   * - hold at FF
     - +2.9 ps
     - +2.7 ps, 0.2 ps less
   * - static drop, VDD and VSS
     - 1.13%, 1.92%
     - 1.13%, 1.18%
   * - insertion and skew at SS
     - 345.0, 63.8 ps
     - 342.9, 71.7 ps
   * - SRAM lead at SS
     - 33.1 ps
     - 42.2 ps
   * - earliest port register at SS
     - 305.8 ps
     - 292.2 ps
   * - standard cells, area
     - 52,758, 7,068.4 um2
     - 49,976, 6,837.8 um2
