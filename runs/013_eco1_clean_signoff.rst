Run 013: release 1.1 routed incrementally, and a clean make signoff of both releases
=====================================================================================

Run 013 has two parts. First, trials of the release 1.1 ECO in the working
tree's build folder (which held run 011's build, as in run 012), which found
why its incremental routing had not converged and fixed it, and then found
and fixed three faults that sign-off showed on the first routed ECO. Second,
``make signoff SIGNOFF_ARGS=--record`` in a clean clone with the locked limits
beside it (the locked set that ``signoff lock`` compares with), which built
release 1.0 from an empty build folder and then release 1.1, ran both
sign-off configurations, every project check and its bad cases, and built
the views of both. All runs were at 8 threads.

Why the routing stalled
-----------------------

Run 012 routed the changed nets with every other net kept on its wires, and
stalled at 983 router violations whatever set of nets it routed again. In its
report the violations of a new net against a kept net repeat every 4 um along
the new net's long M5 and M6 runs (``eco1_tap4_out`` against the kept
``_02625_`` on M6 at y = 134.80 um, six shorts from x = 47.9 to 67.8 um), and
each is 0.06 to 0.09 um long. The router's track assignment takes pins,
blockages and special (supply) wiring as fixed shapes, but not the wires of
ordinary nets, which the router keeps in another store (the OpenROAD detailed
router's region query, read for this run). So track assignment put the new
nets on tracks that kept wires used, and the router's workers, which join a
net at their borders where the previous assignment left it, could move the
wire between borders but not at them. Routing the named nets again moved the
conflict to other tracks. A trial that kept every net's guides, so that the
router's own incremental mode could reroute kept nets near violations, went
2,406, 807, 780 and then stayed at 751 for thirteen passes (660 at the
thirtieth), and was stopped.

The fix holds every kept net on its released wire: ``eco/fix_kept.py`` makes
each kept net a special net whose special wiring copies its wire's segments,
vias and patches (the 91,967 patches are read from a DEF of the block and
counted against it), and ``eco/eco1_route.tcl`` takes the net's own wire and
guides off while the router runs and puts them back after. Two trials on the
way: with the guides left on the held nets the router stopped on them
(DRT-0218), and with the released access points beside new cells without any
it crashed in writing its own back (``dbITerm::setAccessPoint``), so the
catalog is cleared before routing.

Working-tree trials of the ECO
------------------------------

.. list-table::
   :header-rows: 1

   * - trial (commit)
     - result
   * - held wires, first (0eb4561)
     - 377 nets routed, violations 476, 27, 12, 2, 1, 0 in six passes
       (route stage 412 s, 12 GB); 376 nets with other wires than released.
       ``signoff run signoff/mbd_eco1.toml``: slack failed on hold at FF
       (-11.8 ps, ``last_frame[13]/QN`` to ``last_frame[17]/SI``), frozen on
       the 33 new clock sinks, and power and ir because the workload bench
       on the final netlist read ``LAST_FRAME`` as ``00010000`` for
       ``000101fc``
   * - gated leaves, scan order, ``[frozen] except`` (5698fff)
     - violations 497, 29, 17, 0; slack, frozen, power, ir, drc, equiv and
       gatesim passed; clocks failed on clock slew at TT (61.43 ps at
       ``last_frame[23]/CLK``, limit 60) and routing on three end-of-line
       keep-out markers on M2 between ``last_frame[7]`` and the kept
       ``net11914``
   * - flops near their leaves, M2 reach 150 nm (825b5ab)
     - violations 643, 29, 11, 0; ``--only slack,clocks,routing,frozen,power``
       passed; every release 1.1 project check and bad case passed
       (``make`` of each ``-eco1`` target and ``compare-views-eco1``)

The three faults, each found by sign-off on the first routed ECO:

- The leaf test looked only at the leaf net's own driver, and a leaf below
  the register map's clock gate (behind four buffers) passed it, so LAST_FRAME
  bits were clocked only while the map's clock ran. A leaf is now gated when a
  clock gate drives any net on its way back to the port.
- The new scan run went nearest neighbour first across leaves, and a hop from
  a leaf below that gate to a register-tree leaf captured 33 ps after it
  launched at FF. The run now goes leaf by leaf in the order of the leaves'
  clock arrival, in the direction whose worst hop is best (2.0 ps at SS in
  run 013).
- Flops up to 33 um from their leaves' sinks raised a leaf's clock slew. A flop
  more than 5 um from its leaf's nearest sink now moves to the free site
  nearest that sink (the farthest is 14.6 um away in run 013, as the sites
  nearer were taken or crossed by kept M2 wires). The end-of-line markers
  came from a kept M2 wire that ended beside a scan flop's SE pin, which is
  on M2; the router does not check a held wire against a cell, so the
  placement and neighbour rules now let an M2 wire reach 150 nm past its ends.

The clean run
-------------

A fresh clone at commit 3b94680 had run synthesis through detailed routing
from an empty build folder before run 012 was recorded (3,066 s). It was
brought to 28b3681 and ran release 1.0's ECO and final stages (``make
final``). Two starts of that were lost: one was stopped by hand to give a
trial's router the memory, and one was killed by the kernel when it ran
beside a trial's router. The third ran to its end. ``make signoff
SIGNOFF_ARGS=--record`` then started at commit 5698fff, with every release
1.0 stage up to date by its stamps. While it ran release 1.0's model check,
before any release 1.1 step, the clone was brought to 825b5ab, which changes
only ``eco/eco1.tcl`` (the third trial above), so release 1.1 was built and
signed off at 825b5ab from its first stage. Release 1.0's inputs (``rtl/``,
``constraints/``, ``flow/``) are the same at every one of these commits.

Release 1.0 (``signoff/mbd.toml``):

::

    PASS  lock         2 of 2 items passed
    figures: ... synth_cells=47162 ... cell_area_um2=6856.9 power_mw=192.24 setup_slack_ns=0.014424 hold_slack_ns=0.003108 ...
    SIGNOFF PASS mbd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes its record; the 17
figures it wrote equal run 011's in ``runs/signoff.csv``. Project checks:
topk equivalence, mutant proof, port timing, views, model check, floorplan,
clock report (insertion 345.5 ps and skew 75.6 ps at SS, SRAM lead 43.1 ps,
port registers 307.7 to 341.4 ps), hold buffers 3.48% (limit 10%), SLVT
2.04% (limit 25%), scan shift through all 17 chains and the four-state reset
simulation passed, and each bad case failed as expected. These are run 011's
figures.

Release 1.1 (``signoff/mbd_eco1.toml``), stages at 825b5ab:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis of the patched RTL
     - 46,854 cells, 106 s
   * - change and placement
     - 273 cells added (33 flops), 0 released cells moved; 413 nets to route
       (360 changed, 53 kept nets with an M2 wire within 150 nm of a new
       cell); 159 s
   * - clock and scan
     - 33 flops on 13 leaves, the farthest 14.6 um from its leaf's nearest
       sink; one run ahead of ``u_regs/cfg_map[73]``, worst hop +2.0 ps at SS
       on the released parasitics
   * - routing
     - 51,788 nets held, 418 routed; violations 643, 29, 11, 0; 413 nets with
       other wires than released; 431 s
   * - final stage
     - 232 s

::

    PASS  lock         2 of 2 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    figures: ... bench_cycles=14233 synth_cells=46854 ... cell_area_um2=6892.3 wire_length_um=4.6254e+05 power_mw=192.46 period_ns=1 setup_slack_ns=0.014417 hold_slack_ns=0.003127 timed_endpoints=32302 ...
    SIGNOFF PASS mbd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From its report: cells_added 273, cells_moved 0, cells_removed 0,
nets_rerouted 413 (goals: 418, 0 and 1,558), router violations 0, DRC 0,
clock slew 58.1 ps at TT (release 1.0: 58.0), drop 1.18%, hold at FF +3.1 ps
(release 1.0: +3.1, 0.02 ps better), setup at SS +14.4 ps (0.01 ps worse).

Release 1.0's thin margins, release 1.0 (run 011, and run 013 again)
against release 1.1 (run 013):

.. list-table::
   :header-rows: 1

   * - margin
     - limit
     - release 1.0
     - release 1.1
   * - clk_core insertion at SS
     - 350 ps
     - 345.5 ps
     - 346.6 ps
   * - clk_core skew at SS
     - 80 ps
     - 75.6 ps
     - 75.8 ps
   * - hold at FF
     - >= 0
     - +3.108 ps
     - +3.127 ps
   * - setup at SS
     - >= 0
     - +14.424 ps
     - +14.417 ps
   * - clock slew at TT (sign-off ``clocks``)
     - 60 ps
     - 58.0 ps
     - 58.1 ps
   * - worst port hold at FF against the neighbours' edge
     - >= 0
     - +8.7 ps
     - +8.9 ps

Release 1.1's own steps and project checks on its layout, each bad case
failing as expected:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make frame-count-proof`` (and its bad case)
     - pass (the saturating count fails)
   * - ``make bench-variants`` (and its bad case)
     - 10 of 10 bad register files fail the bench (the comment-only variant
       is reported as missed)
   * - ``make port-timing-eco1``
     - worst setup +78.0 ps at SS, worst hold +8.9 ps at FF (``irq``), with
       the outside edge at 350.0 ps at SS and 238.9 ps at FF
   * - ``make views-eco1``, ``make model-check-eco1``
     - views built and checked; every port group of the boundary models
       within the limit of flat timing
   * - ``make check-final-floorplan-eco1``
     - outline 1.600:1; 53.8% cell utilization; 17 chains, on clk_core of
       433 or 434 flops except the one that took the 33 new flops (467),
       and 84 flops on ``clk_fab``
   * - ``make clock-report-eco1``
     - clk_core insertion 346.6 ps and skew 75.8 ps at SS (236.5 and 57.0 ps
       at FF), SRAM lead 43.6 ps, port registers 308.8 to 342.5 ps; 6,975
       flops on clk_core (6,942 in release 1.0)
   * - ``make hold-buffers-eco1``, ``make vt-share-eco1``
     - 3.46% hold-buffer area, 2.03% SLVT cells
   * - ``make scan-sim-eco1``
     - 17 of 17 chains shift; 7,053 scan flops, every one in a chain
   * - ``make reset-sim-eco1``
     - pass with both resets and with each alone
   * - ``make compare-views-eco1``
     - the abstract equals release 1.0's (250.614 by 156.6 um, 510 pins, 45
       obstruction lines); largest arc moves +9.72 ps at SS
       (``scan_out[14]`` clock-to-output) and -8.27 ps at FF
       (``rst_core_n`` setup); the bad case (a moved pin) fails

``make signoff`` ended with ``signoff: every step passed`` (exit 0). The
17 figures of ``mbd_eco1`` that the run recorded are in
``runs/signoff.csv``.

After ``make signoff``, ``signoff run signoff/mbd_eco1.toml --release`` on
the same layout in the clone (at 825b5ab, its ``runs/signoff.csv`` holding the
figures just recorded) read:

::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS mbd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI on a fresh clone of commit 1cef51f (the scripts of the clean run, plus the
layout picture) passed: 3 passed, 0 failed, the flow part in 691 s, about 12
minutes in all, with the function checks of both configurations.

What was not done
-----------------

- The clean clone's release 1.1 was built at 825b5ab by a ``make signoff``
  that had started at 5698fff; release 1.0's part ran at 5698fff. The
  clone did not run ``make signoff`` again from its start at one commit.
- Trials of the routing with every net's guides kept were stopped at their
  stall; their end is not known.
