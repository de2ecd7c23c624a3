Clean-checkout sign-off with the port lifts and the early models
================================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone, on
the RTL of run 010 (commit 5eeabb3) with the flow changes that run 010's
misses called for: 58 ps of output hold margin in the flow's constraints,
the port-register lift in the ECO stage on extracted parasitics, and the
SRAM lead window of 35 to 50 ps (commit 435a3a3). The clone ran synthesis
to detailed routing at 435a3a3. The ECO stage then ran four times as its
script was corrected; the stage stamps kept synthesis to detailed routing,
since the later commits touch only the ECO stage, the views, the checks
after the final stage and the documents. ``make signoff`` went on from the
fourth ECO at commit cdb24cf. Runs were at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, placement
     - 108, 135, 321
     - 47,162 cells synthesized; starting utilization 51.3%
   * - clock tree, global route
     - 452, 305
     - setup +25.1 and +20.4 ps, hold +9.6 and +0.9 ps; no overflow
   * - detailed route
     - 2,641
     - 18,380 violations after the first pass, 0 at the end
   * - ECO (fourth attempt)
     - 3,011
     - extracted: setup +5.3 ps, hold -11.2 ps; 160 port registers on 18
       leaves lifted from 293.2 ps to 317.2 to 330.5 ps, 8 slew buffers,
       one resize, 166 hold buffers; every signal net routed again, 0
       router violations after nine passes; setup +13.1 and hold +5.0 ps in
       its own view
   * - final
     - 240
     - 50,195 cells, 6,856.9 um2; GDS written

ECO attempts
------------

1. Commit 435a3a3. The lift's loop reused the name of the table of pin
   counts that the routing step reads, so every net looked changed and all
   51,933 nets went to detailed routing. Stopped by hand in the first pass.
2. Commit a963fa0 (the name fixed). 1,508 nets were to be routed again. The
   router stopped in pin access on ``u_export/exp_data[31]``'s SE pin
   (DRT-1231), and the retry looked the instance up without the escapes
   that the router prints, found nothing and stopped the stage.
3. Commit 00c2a88 (the lookup fixed). The retry routed the pin's net again
   and the router ran its ten passes, ending at 2,197 violations (1,078
   shorts, mostly on M2 and M3), against 135 in run 010 with 51 new cells.
   Stopped by hand in the final stage, since sign-off's DRC would judge
   those shorts.
4. Commit cdb24cf. Every signal net loses its wires and keeps its guides,
   and the router lays the whole layout again: 18,712 violations after the
   first pass and 0 after the ninth.

So the ECO stage of release 1.0 is a second detailed route of the whole
layout, not an incremental ECO. It still computes the changed and crowded
nets (1,508 in attempt 2), but that set only feeds a log line, since every
signal net is then routed again. It was made so because routing only that
set around the 192 new cells stopped at 2,197 violations (attempt 3), where
new cells sat under kept M2 and M3 wires that the router could not move. The
stage is part of release 1.0 and is kept as it is; release 1.1's ECO routes
incrementally (the MBD design plan, section on release 1.1).

Sign-off
--------

The sign-off run inside ``make signoff`` read:

::

    SIGNOFF PASS mbd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.014424 hold_slack_ns=0.003108 cell_area_um2=6856.9 power_mw=192.24
    wire_length_um=4.5475e+05 timed_endpoints=32169

Figures from its report: setup +14.4 ps at SS in the functional mode and
+56.4 ps in shift, hold +3.1 ps at FF, static drop 1.13% on VDD and 1.18% on
VSS, clock slew 58.0 ps at TT, coverage 99.7% of lines and 99.7% of
branches, mutants 100% and 95% (mutant 105, ``tag_last``, survives as
before), 0 DRC violations and 78,253 markers in rules that stock blocks
break too.

Project checks in the same ``make signoff``, each with its bad cases, which
failed as expected:

::

    corner mode  clock    insertion   skew sram_lead port_min port_max
    SS     func  clk_core     345.5   75.6      43.1    307.7    341.4
    FF     func  clk_core     235.6   56.8      31.1    207.8    231.6
    every clock within its insertion, skew, port and SRAM targets
    port_timing: outside edge SS 350.0, FF 238.7 (350.0 x 235.6 / 345.5)
                 worst hold at FF +10.3 ps (exp_last) and +8.7 ps (irq); PASS
    model_check: every port group within 2.1 ps of flat; pass
    hold_buffers: 3272 buffers, 238.5 of 6856.9 um2 of standard cells, 3.48% (limit 10%)
    vt_share: 1022 SLVT of 50195 standard cells, 2.04% (limit 25%)
    scan_sim: 17 of 17 chains pass
    topk_equiv: PASS; check_floorplan: all checks passed; views: pass; reset_sim: pass
    signoff: every step passed

``make signoff`` exited 0.

Release
-------

With the pending list emptied and the run's record committed (commit
a88275e), ``signoff run signoff/mbd.toml --release`` on the same layout in
the clone read:

::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS mbd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.0 is made from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 011
   * - setup at SS
     - +13.6 ps
     - +14.4 ps
   * - hold at FF
     - +2.7 ps
     - +3.1 ps (run 008: +2.9 ps)
   * - static drop, VDD and VSS
     - 1.13%, 1.18%
     - 1.13%, 1.18%
   * - insertion and skew at SS
     - 342.9, 71.7 ps
     - 345.5, 75.6 ps
   * - SRAM lead at SS
     - 42.2 ps
     - 43.1 ps
   * - port registers at SS
     - 292.2 to 339.0 ps
     - 307.7 to 341.4 ps
   * - worst port hold at FF against the neighbours' edge
     - -11.9 ps
     - +8.7 ps
   * - boundary models against flat timing
     - up to 23.5 ps (outputs' hold), 284 ps (resets)
     - within 2.1 ps
   * - standard cells, area
     - 49,976, 6,837.8 um2
     - 50,195, 6,856.9 um2

The whole route in the ECO moved the earliest flop from 292.2 to 286.4 ps at
SS (a flop that is no port register), so skew rose by 3.9 ps, to 75.6 ps of
the 80 ps limit.
