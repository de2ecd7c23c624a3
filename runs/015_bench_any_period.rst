Run 015: the testbench at any clk_core period
=============================================

The MBD testbench runs clk_core at the period that sign-off passes it
(``+period_ns``, the first clock of ``design.json``) and clk_fab at 2.5 ns.
Rows and descriptors are driven at clk_core falling edges, AHB transfers at
clk_fab falling edges, and the first clk_fab edge is placed at an offset
drawn from the run's seed. Release 1.1's bench is ``tb/`` with
``eco/tb.patch`` applied. The 1.1 GHz grade runs clk_core at 908 ps, and at
that period and its neighbours the bench failed on correct RTL. This record
covers the fix and the evidence that the bench is no weaker for it.

Cause
-----

We found three faults, all in the bench:

* Each half period was a real delay, which Verilator rounds to the 1 ps
  precision. At 0.909 ns the 454.5 ps half became 455 ps, so clk_core ran
  at 910 ps while ``at_core_negedge`` took the time modulo 909 ps. Directed
  rows and descriptors then went out every other cycle, and reset_core,
  reset_both, registers and sketch failed.
* Requests aimed at a core cycle (release 1.1's ``aimed_access`` and the
  handler sweep) took the request to be performed 4 core cycles after the
  first clk_core falling edge after the transfer was taken, which holds
  only at 1 ns. At 0.908 ns ``AUTO_ARM`` written to 0 and at 0.900 ns
  ``CTRL.DISARM`` landed one cycle after the done cycle they were aimed at.
* The clk_fab offset came from a table made for the 500 ps edge grid of a
  1 ns clock. At 908 ps every even offset puts some clk_fab edge on a
  clk_core edge during the run.

While fixing these we met two more. The register run's disarm sweep
counted a disarm on the grant edge or the freeze edge only when the clock
phase happened to line up: in trials the release 1.0 bench saw no disarm on
a freeze edge at 0.908 ns, and release 1.1's none on a grant edge at
0.909 ns. And Verilator 5.046 truncates ``$realtime`` to whole nanoseconds
when it is scaled in the same expression (``longint'($realtime * 1000.0)``
read 4000 at 4540 ps), which the new clock edge check caught in the first
trial.

Fix
---

Both clocks now toggle on whole picosecond half periods: clk_core on the
nearest whole picosecond to half the stated period (455 ps at 0.909 ns, a
910 ps clock, within sign-off's 1%), clk_fab on 1250 ps. Every clk_fab edge
then lies the offset plus a multiple of the step g = gcd(core half, fab
half) from every clk_core edge, so an offset kept away from the multiples of
g keeps the two clocks apart for the whole run, wherever inputs change or
are sampled. The offset is drawn within one core half period, at least
min(30 ps, g/4) from a multiple of g, plus a whole number of core half
periods. When g is 1 (an odd half period that 5 does not divide, such as
451 ps) the nearest even half period is used. At 1 ns this gives exactly the
old offsets from the same random draws.

.. list-table::
   :header-rows: 1

   * - clk_core stated
     - half period
     - step g
     - nearest clk_fab edge to a clk_core edge
   * - 1.000 ns
     - 500 ps
     - 250 ps
     - 30 ps or more
   * - 0.909 ns
     - 455 ps
     - 5 ps
     - 2 ps
   * - 0.908 ns
     - 454 ps
     - 2 ps
     - 1 ps
   * - 0.900 ns
     - 450 ps
     - 50 ps
     - 13 ps or more

The edge test is integer arithmetic on the actual half period, and a check
after the power-on reset confirms that clk_core falls at a multiple of its
period and clk_fab is in the cycle that the arithmetic gives. The core cycle
in which a transfer is performed is computed from the time of its address
phase (``performed_in``): taken at the next clk_fab rise, its toggle changes
three fab half periods after the address phase, R1 takes it at the next
clk_core rise and the request is performed in the cycle after. Release 1.1's
aimed requests and handler sweep use it, and fail at once if the cycle that
releases the held last beat has already passed. The disarm sweep computes
where its disarm lands and holds the rows back by the difference, so offset
8 always meets the grant edge and offset 4 the freeze edge. The 10 ps step
after a clk_fab edge in the AHB reset run stays 10 ps where the gap allows
it and is a whole number of steps g otherwise.

Check counts
------------

The bench now counts every comparison against the model and every directed
check, passed or failed, and prints ``FIGURE checks`` (the total) and
``FIGURE directed_checks`` at the end of each run. That change alone is the
baseline (``signoff run signoff/mbd.toml --only design,bench -j 4 --out
build/tb-grade/base10``, and for release 1.1 ``make eco1-src
ECO1_SRC=build/tb-grade/base11/src`` with ``signoff run
signoff/mbd_eco1.toml -D work=build/tb-grade/base11 --only design,bench -j 4
--out build/tb-grade/base11/so``). After the fix,
``signoff run signoff/mbd.toml --only design,bench -j 4 --out
build/tb-grade/so10`` and, after ``make eco1-src``, ``signoff run
signoff/mbd_eco1.toml --only design,bench -j 4 --out build/tb-grade/so11``
both passed 16 of 16 items. Every run at 1.0 ns has the same number of
cycles as before, and the same clk_fab offset.

.. list-table:: Checks at 1.0 ns, total with directed checks in parentheses
   :header-rows: 1

   * - run
     - release 1.0 before
     - release 1.0 after
     - release 1.1 before
     - release 1.1 after
   * - workload
     - 27,375 (1,614)
     - 27,377 (1,616)
     - 60,469 (2,850)
     - 60,471 (2,852)
   * - decimation, seed 1
     - 221,594 (2,975)
     - 221,596 (2,977)
     - 221,594 (2,975)
     - 221,596 (2,977)
   * - post, seed 2
     - 250,934 (3,177)
     - 250,936 (3,179)
     - 250,934 (3,177)
     - 250,936 (3,179)
   * - arm_phase, seed 1
     - 68,224 (10,579)
     - 68,226 (10,581)
     - 68,224 (10,579)
     - 68,226 (10,581)
   * - broken_sweep, seed 1
     - 48,091 (1,266)
     - 48,093 (1,268)
     - 48,091 (1,266)
     - 48,093 (1,268)
   * - reset_core, seed 1
     - 69,704 (220)
     - 69,706 (222)
     - 69,704 (220)
     - 69,706 (222)
   * - reset_ahb, seed 2
     - 89,342 (128)
     - 89,344 (130)
     - 89,342 (128)
     - 89,344 (130)
   * - reset_both, seed 3
     - 96,241 (301)
     - 96,243 (303)
     - 96,241 (301)
     - 96,243 (303)
   * - backpressure, seed 1
     - 83,572 (25)
     - 83,574 (27)
     - 83,572 (25)
     - 83,574 (27)
   * - registers, seed 3
     - 167,408 (1,226)
     - 167,410 (1,228)
     - 264,063 (1,892)
     - 264,134 (1,963)
   * - sketch, seed 1
     - 1,027,113 (3,911)
     - 1,027,115 (3,913)
     - 1,027,153 (3,912)
     - 1,027,155 (3,914)
   * - random, seed 5
     - 127,918 (0)
     - 127,920 (2)
     - 127,918 (0)
     - 127,920 (2)

Each run gains the two clock edge checks. Release 1.1's register run also
gains 69 checks that each aimed request can still be released in time (11
aimed requests, 52 handler accesses and 6 aimed stop writes).

Mutants and coverage
--------------------

``signoff run signoff/mbd.toml --only design,bench,coverage,mutants -j 4``
ran on a copy of the committed tree (``BEFORE``) and on the fixed bench
(``AFTER``), and the same with ``signoff/mbd_eco1.toml`` on each one's
patched copy (``BEFORE11``, ``AFTER11``). All four passed every check, with
the same draw of mutants and the same verdict for each.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 before
     - release 1.0 after
     - release 1.1 before
     - release 1.1 after
   * - lines
     - 99.692% (648 of 650)
     - 99.692% (648 of 650)
     - 99.696% (656 of 658)
     - 99.696% (656 of 658)
   * - branches
     - 99.652% (286 of 287)
     - 99.652% (286 of 287)
     - 99.656% (290 of 291)
     - 99.656% (290 of 291)
   * - mutants
     - 30 of 30
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - control mutants
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20

The survivor is mutant 105 in each run, the export's ``tag_last[k]``
stuck at 1, which ``make mutant-proof`` covers.

``make bench-variants`` saw every one of the ten bad register files fail the
fixed release 1.1 bench with its expected text::

    bench_variants: 10 variants, 0 missed, 644 s

At 908 ps and its neighbours
----------------------------

For each period a patched copy was made (``make eco1-src
ECO1_SRC=build/tb-grade/gPERIOD/src``), clk_core's ``period_ns`` and
``target_ns`` were set in its ``design.json``, and a scratch configuration
that includes ``signoff/mbd_1100mhz.limits.toml`` and
``signoff/mbd_common.toml`` ran ``--only design,bench -j 4``. Every run passed
with sign-off's seeds:

::

    PASS  bench        16 of 16 items passed, 62 s
    figures: bench_ingest_rows_per_kcycle=1000 bench_descriptors_per_kcycle=1000 bench_export_beats_per_kcycle=1000 bench_cycles=14230 bench_checks=58368 bench_directed_checks=2852
    SIGNOFF PARTIAL mbd_0.908 (not signed off): 2 passed; ...

``scripts/bench_seeds`` runs every bench run of a ``design.json`` again with
other seeds at the clk_core period it states, on a bench binary that
Verilator built, and fails on any run without a closing ``BENCH PASS`` line.
On the binary that sign-off built for each period (``--seeds 101-108 --jobs
4``):

.. list-table::
   :header-rows: 1

   * - clk_core
     - sign-off's seeds
     - seeds 101 to 108
   * - 0.908 ns
     - 12 of 12 runs passed
     - 96 of 96 passed
   * - 0.909 ns
     - 12 of 12 runs passed
     - 96 of 96 passed
   * - 0.900 ns
     - 12 of 12 runs passed
     - 96 of 96 passed

The script fails on ``tests/cases/bench_seeds_unserved_period.json``, a
``design.json`` with clk_core at 3.3 ps, whose whole picosecond half
periods would be 21% off: every run stops at time 0 with ``clk_core at
0.0033 ns can't be served in whole picosecond half periods`` and the script
prints ``0 passed, 96 failed`` and exits 1.

What failed or went unchecked
-----------------------------

* With more seeds the arm_phase run sometimes misses one of the eight row
  phases within its 120 windows (``not every row phase was reached at the
  arm``): 1 seed in 1,000 at 1.0 ns, 1 at 0.908 ns, 4 at 0.909 ns and 3 at
  0.900 ns (seeds 1 to 1,000, trial bench binary). The committed bench
  fails seed 687 at 1.0 ns in the same way, so the miss predates this change.
  Sign-off's seed and seeds 101 to 108 reach every phase.
* In wider trials on the trial binary the bench passed every run from
  0.3 ns to 2.0 ns (seeds 1 to 20 at 0.6, 0.75, 0.8, 0.902, 0.95, 1.25, 1.5
  and 2.0 ns, seeds 1 to 4 at 0.3, 0.4 and 0.5 ns, 1 to 100 at 0.9, 0.909
  and 1.0 ns, 1 to 300 at 0.908 ns), apart from the arm_phase misses above.
  0.902 ns ran on 452 ps halves. At 0.25 ns a register write and read take
  longer than the 128 clearing cycles (``CTRL 00000001 in clearing: state
  2``). At 3.0 and 4.0 ns the watchdogs, which are in nanoseconds, expire in
  the post and sketch runs, the ``STATUS`` read after one sweep is performed
  before the sweep is counted, and at 4.0 ns aimed requests can't be
  released in time. Those periods are outside what the bench serves.
* The random run makes no directed check of its own: it is checked by the
  model comparison alone (127,918 comparisons at 1.0 ns).
* At 908 ps a clk_fab edge comes 1 ps from a clk_core edge. That is enough
  in a zero-delay simulation, but gate-level simulation at that period was
  not run.
* The 1.1 GHz grade's own configuration (``signoff/mbd_1100mhz.toml``) was
  not run for this record. It runs the bench at 908 ps in CI and in
  ``make signoff-1100mhz``, and CI runs seeds 101 to 108 on the binary it
  built (``scripts/bench_seeds``).
