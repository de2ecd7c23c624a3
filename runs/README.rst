Runs
====

One row per run that decided something. Timing is at SS for setup and with
ideal clocks before the clock tree. Records of each run are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 001
     - 32 to 40 entries
     - synthesis
     -
     -
     -
     -
     -
     - 5,862 to 6,418
     - 001_trial_synthesis.rst
   * - 002a
     - 37 entries, D5 hash compare
     - placement
     - -102.5
     - -111.7
     - -13.5
     - not run
     - not run
     - 6,691
     - 002_trial_placement.rst
   * - 002b
     - 36 entries, D4 compare
     - placement
     - -81.2
     - -12.1
     - -13.0
     - not run
     - not run
     - not recorded
     - 002_trial_placement.rst
   * - 002c
     - 36 entries, one-level minimum
     - placement
     - -44.0
     - -0.3
     - -15.5
     - not run
     - not run
     - 7,275
     - 002_trial_placement.rst
   * - 003
     - 32 entries, registered frame end
     - placement
     - -73.2 (+1.0 after setup repair)
     - -23.3
     - -14.0
     - not run
     - not run
     - 6,857
     - 002_trial_placement.rst
   * - 004
     - 32 entries, setup repair at placement
     - placement
     - -8.4 before repair, +2.7 after
     - -0.1
     - -14.5
     - not run
     - not run
     - 6,853
     - 002_trial_placement.rst
   * - 005
     - hysteresis row decode
     - function checks
     -
     -
     -
     -
     -
     -
     - 005_netlist_simulation.rst
   * - 006
     - as 004 (commit ef6f265)
     - global route
     - -16.4 (clk_core +0.06)
     - -0.63
     - +9.0
     - 0
     - not run
     - 7,082
     - 006_clock_tree_and_global_route.rst
   * - 007
     - commit b2fc736
     - GDS, whole sign-off run
     - -22.1
     - -0.22
     - -1.1
     - 0
     - 0
     - 7,126
     - 007_first_route_and_signoff.rst
   * - 008
     - commit b2fc736
     - GDS, make signoff from a clean checkout
     - -24.1
     - -0.39
     - +2.9
     - 0
     - 0
     - 7,068
     - 008_clean_signoff.rst
   * - 009
     - commit 5eeabb3 (topk tree)
     - detailed route; final stage without ECO
     - +8.1
     - 0
     - +1.1
     - 0
     - 0
     - 6,831 (global route)
     - 009_topk_tree_and_eco.rst
   * - 010
     - commit 5eeabb3 (topk tree)
     - GDS, make signoff from a clean checkout, ECO in the chain
     - +13.6
     - 0
     - +2.7
     - 0
     - 0
     - 6,838
     - 010_clean_signoff_pass.rst
   * - 011
     - commit 5eeabb3 (topk tree)
     - GDS, make signoff from a clean checkout with every step passing; release 1.0
     - +14.4
     - 0
     - +3.1
     - 0
     - 0
     - 6,857
     - 011_clean_signoff_every_step.rst
   * - 012
     - release 1.1 patch on run 011's layout
     - ECO placement, repair and incremental routing trials; not routed
     - +10.4 through new cells (placement parasitics)
     -
     - +43.8 through new cells (placement parasitics)
     - 0
     - 983 router violations
     -
     - 012_eco1_incremental_route.rst
   * - 013
     - release 1.0 (frozen) and release 1.1 (patched copy)
     - clean ``make signoff`` of both; release 1.1 routed incrementally
       (413 nets routed again); both ``SIGNOFF PASS``
     - +14.4 (both releases)
     - 0
     - +3.1 (both releases)
     - 0
     - 0
     - 6,856.9 (1.0), 6,892.3 (1.1)
     - 013_eco1_clean_signoff.rst
   * - 014
     - release 1.1 at 908 ps, frozen settings but the period
     - placement (trial); release 1.0's placement timed at 908 ps
     - -6.8 (-90.0 on release 1.0's placement)
     - -0.031
     - -17.1
     - not run
     - not run
     -
     - 014_grade_trial.rst
   * - 015
     - releases 1.0 and 1.1, bench only
     - bench at any ``clk_core`` period; 908 ps passes every run
     -
     -
     -
     -
     -
     -
     - 015_bench_any_period.rst
   * - 016
     - release 1.1 at 908 ps (1.1 GHz grade)
     - GDS, sign-off and every project check; electrical, record and the
       clock report miss
     - +12.9
     - 0
     - +2.7
     - 0
     - 0
     - 6,936.2
     - 016_grade_first_pass.rst
   * - 017
     - release 1.1 at 908 ps (1.1 GHz grade)
     - clean ``make signoff-1100mhz`` at one commit, GDS, sign-off and every
       project check; hold misses on one scan hop
     - +3.4
     - 0
     - -4.4
     - 0
     - 0
     - 6,843.7
     - 017_grade_clean_pass.rst
   * - 018 (2)
     - release 1.1 at 908 ps (1.1 GHz grade)
     - repair on the extracted layout with held-wire routing, on run 017's
       routed database; sign-off fails on signal slew at FF
     - +8.2
     - 0
     - +2.0
     - 0
     - 0
     - 6,846.4
     - 018_grade_repair_trials.rst
   * - 018 (4)
     - release 1.1 at 908 ps (1.1 GHz grade)
     - repair on the extracted layout with a full second route, on run 017's
       routed database; ``SIGNOFF PASS``
     - +13.1
     - 0
     - +0.6
     - 0
     - 0
     - 6,851.0
     - 018_grade_repair_trials.rst
   * - 019
     - release 1.0.1 (the mended RTL)
     - ``make final`` from an empty build folder and the steps of ``make
       signoff``; ``SIGNOFF PASS mbd``, clock report misses insertion and
       skew; release 1.1.1 not finished
     - +9.7
     - 0
     - +2.4
     - 0
     - 0
     - 6,949.4
     - 019_mended_rtl.rst
   * - 020
     - release 1.0.1 (the mended RTL), trial
     - run 019's routed database; ECO stage with a changed copy of the
       frozen script and the trim stage; ``SIGNOFF FAIL mbd``, lock only;
       clock report passes; no release
     - +6.2
     - 0
     - +3.2
     - 0
     - 0
     - 6,953
     - 020_clock_detour.rst
   * - 021
     - release 1.0.1 (the mended RTL); release 1.1.1
     - run 019's stages to the tree, then global route with the direct
       route of detoured clock nets, detailed route, ECO, trim and final;
       ``SIGNOFF PASS mbd`` and the release run pass, every project check
       passes; release 1.1.1's ECO stopped in its routing
     - +12.0
     - 0
     - +1.3
     - 0
     - 0
     - 6,949.7
     - 021_release_101.rst
   * - 022
     - release 1.1.1 (release 1.1's ECO on release 1.0.1's layout)
     - run 021's ECO placement; held-wire routing with the held nets around
       its one stuck marker let go, then final; ``SIGNOFF FAIL mbd_eco1``:
       the re-arm misses on the final netlist (gatesim, equiv, rtl, power,
       ir) and one clock leaf's TT slew (73.2 ps, open)
     - +10.3
     - 0
     - +1.8
     - 0
     - 0
     - 6,984.7
     - 022_release_111.rst
   * - 023
     - release 1.1.1 (release 1.1's ECO on release 1.0.1's layout, rebuilt
       from an empty folder), with the re-arm and leaf-slew mends
     - ECO placement checked against the patched synthesis; held-wire
       routing, the held nets around its one stuck marker let go, final;
       ``SIGNOFF PASS mbd_eco1: 29 passed``
     - +10.3
     - 0
     - +1.9
     - 0
     - 0
     - 6,985.3
     - 023_release_111.rst
