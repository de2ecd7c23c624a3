Run 021: releases 1.0.1 and 1.1.1 laid out from the global-route stage with the clock mends
===========================================================================================

Run 021 lays out the mended RTL (the MBD design review, rows D10 and D11)
with both clock mends in the flow (row D12): the direct global route of
detoured trunk clock nets at the end of the global-route stage and the trim
stage after the ECO. It then runs the steps of ``make signoff`` for release
1.0.1 and release 1.1.1, and the release run of release 1.0.1. Release
1.1.1's ECO stopped in its routing. Everything ran at 8 threads
in one clone of the repository with the locked limits beside it.

How it was built
----------------

The clone was made at commit c321fa6. Its build folder started from run
019's, which built synthesis, floorplan, placement and the tree stage from
an empty folder at commit 84e5c45. The stages' stamps are digests of their
inputs' content, and no input of those four stages changed between 84e5c45
and the commits below, so ``make final`` reported them up to date and ran
the rest: global route with ``flow/grt_clock.tcl``, detailed route, the ECO
stage with the frozen ECO script, the trim stage and the final stage. Every
later result of run 019 and of run 020's trial was removed from the folder
first, and the reports of its checks too.

* ``make final`` began at c321fa6. Commit 454ffd4, pulled while detailed
  routing ran, changes only the header comment of ``flow/trim.tcl``, so the
  trim and final stages ran at 454ffd4. Commit 152f036 empties the pending
  list and changes no stage input: every stage reads up to date there.
* Times: global route 806 s, detailed route 6,284 s, ECO stage 6,268 s,
  trim 210 s, final 441 s.
* ``signoff lock`` read ``LOCK PASS`` at each commit.

The direct route at global routing found the same four nets as on run 019's
global-route database (``clknet_2_3_0_clk_core_regs`` 62.7 to 41.6 um,
``clknet_3_7_0_clk_core_regs`` 123.7 to 49.0 um, table group 2's leaf net
116.3 to 88.3 um, table group 1's root net 71.2 to 59.9 um). Detailed
routing marked 24,160, 5,422, 4,761, 260, 15 and 0 violations by pass.

``scripts/clock_report`` on the routed database, with the ECO stage's own
extraction, read insertion 346.2 ps and skew 79.3 ps at SS, port registers
304.3 to 339.9 ps and SRAM lead 48.2 ps. This was read while the ECO stage
ran and is no step of the flow.

The ECO stage lifted two leaves with port registers under 306 ps (8
registers, from 304.3 and 304.8 ps to 329.5 to 331.0 ps), added 36 cells
and laid every signal net again: 24,368, 5,549, 4,802, 257, 3, 3 and 0
violations by pass. The trim stage read the latest flop at 347.6 ps and the
skew to the earliest SRAM pin at 80.8 ps, swapped ``clk_sram_2_pad1`` and
``clk_sram_5_pad1`` from SLVT to LVT (setup out of their SRAMs 399.8 and
111.7 ps, hold into them 7.9 ps or more) and stopped at 77.7 ps.

Release 1.0.1
-------------

``scripts/clock_report`` on the final layout (79 s) passed:

======  ============  =========  =====  =========  ===============  =========
corner  clock         insertion  skew   SRAM lead  port registers   flop slew
======  ============  =========  =====  =========  ===============  =========
SS      ``clk_core``  347.6      77.7   47.5       304.2 to 339.8   62.1
SS      ``clk_fab``   317.2      3.1    \-         314.1 to 317.2   20.8
FF      ``clk_core``  239.2      63.2   35.0       204.5 to 232.2   57.5
FF      ``clk_fab``   207.6      3.4    \-         204.2 to 207.6   13.8
======  ============  =========  =====  =========  ===============  =========

(ps; the port registers span both modes.) The latest flops stand 2.4 ps
under the limit, and the direct route took the clock miss of run 019 (373.0
and 106.3 ps) away. Its row left the pending list at commit 152f036.

The flow's own final report read setup +12.0 ps and hold -2.9 ps on
``exp_data[14]``. That report times the outputs against the flow's
constraints, not sign-off's; run 020's trial read -2.8 ps there and +3.2 ps
at sign-off.

The steps of ``make signoff`` for release 1.0.1 ran in two streams side by
side, each to its end, with release 1.1.1's ECO beside them:

* ``signoff run signoff/mbd.toml -D work=build/mbd -j 8 --record`` (2,469 s)
  read ``SIGNOFF PASS mbd: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``, the lock check passed. Its rows are in
  ``runs/signoff.csv`` (commit fcfa97f).
* The layout checks all passed, and every bad case failed as expected
  (``layout-a: every step passed``): ``port-timing``, ``views``,
  ``model-check``, ``check-final-floorplan`` (54.0% cell utilization, 17
  chains of 433 or 434 flops and one of 86), ``clock-report``,
  ``hold-buffers`` (3.95%), ``vt-share`` (2.14% SLVT), ``scan-sim`` (17 of
  17 chains) and ``reset-sim``, in which both toggles of the AHB bridge are
  known and 0 after both resets.
* The steps that need only the sources ran at c321fa6 while the layout was
  routed (2,249 s) and all passed: ``topk-equiv``, ``mutant-proof``,
  ``ahb-reset-race`` (14,664 scenarios, no failed check),
  ``frame-count-proof`` and ``bench-variants`` (10 of 10), each with its bad
  cases.

=================================  ===================  ===================
figure                             run 019              run 021
=================================  ===================  ===================
setup at SS, func / shift          +9.7 ps              +12.0 / +70.2 ps
hold at FF                         +2.4 ps              +1.3 ps
``clk_core`` insertion / skew, SS  373.0 / 106.3 ps     347.6 / 77.7 ps
port registers at SS               307.1 to 352.6 ps    304.2 to 339.8 ps
SRAM lead at SS                    51.0 ps              47.5 ps
clock slew at TT                   \-                   57.7 ps
cells, cell area                   \-                   50,781, 6,949.7 um\ :sup:`2`
power at TT                        193.47 mW            193.45 mW
static drop VDD / VSS              \-                   1.13% / 1.18%
port slack, neighbours' edge       \-                   setup +78.4 ps SS, hold +8.8 ps FF
boundary models against flat       \-                   within 2.6 ps
=================================  ===================  ===================

Hold at FF is 1.1 ps less than in run 019. The worst hold path is a scan
hop from table group 2 into table group 0
(``u_topk/g_group[2].g_entry[7].hash_q[7]`` to
``u_topk/g_group[0].g_entry[7].hash_q[12]``, the ``SI`` pin), the class of
hop that leaves the table groups' leaves little hold (run 020).

``signoff run signoff/mbd.toml -D work=build/mbd -j 8 --release`` on the
same layout at commit fcfa97f, which holds the new rows, with its own
output folder (2,415 s) read::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first try at 152f036 gave ``--record`` and ``--release`` in one run, which
signoff refuses (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so the two ran one after the other.

Release 1.1.1
-------------

``make eco1-final`` started at 454ffd4 as soon as release 1.0.1's final
stage ended, and stopped after 5,494 s. Synthesis of the patched sources,
the change's netlist and the frozen placement script ran (placement 418 s).
The frozen held-wire routing (``eco/eco1_route.tcl``) held 52,325 nets on
their released wires and routed 473, and then failed::

    round 1: violations by pass: 766 87 63 2 2 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1
    round 1: 1 violations name a changed net or a new cell, 0 name only released objects
    round 2: violations by pass: 43 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2 2
    round 2: 2 violations name a changed net or a new cell, 0 name only released objects
    round 3: violations by pass: 44 3 3 3 3 3 3 3 3 3 3 3 3 3 3 3 3 3 3 3
    round 3: 3 violations name a changed net or a new cell, 0 name only released objects
    [ERROR FLW-1201] ECO1: 3 violations name a changed net or a new cell after 3 rounds

The router's report after round 3 lists the same marker three times::

    violation type: Metal Spacing
        srcs: net:net9193 net:VSS
        bbox = (106.7250, 45.3430) - (106.7400, 45.3770) on Layer M3

``net9193`` is a released net of 25 pins between x = 92 and 181 um that the
ECO routes again. Its pin ``_54978_/A1`` (an OA33x2 at 106.54, 45.09 um)
lies beside the crossing of a VSS strap on M5 (x = 106.62 to 106.74 um)
with the cell rail at y = 45.36 um, where the grid's via stack has an M3
landing. Between rounds the script routes again from nothing each net that
a violation names, which here is only ``net9193``, since a supply net is
never let go, and every held wire around the pin stays. Round 1's report
was overwritten by the later rounds; its log names one spacing violation on
M3. Release 1.1 on release 1.0's layout (run 013) routed clean with the
same scripts; release 1.0.1's wires around that pin differ.

No routed database was written, so the ECO's final stage, its sign-off
run, the layout checks on it, its views comparison and its release run did
not run. The sources' steps of release 1.1.1 (bench variants and the
frame-count proof) passed, as above. ``signoff/pending`` lists the miss as
``eco1_route``.

Next: a step outside the frozen scripts, after ``eco/fix_kept.py`` and
ahead of the frozen routing, that lets go the held signal nets whose wires
pass within about 1 um of that pin, with their guides restored, so that the
router can move them. Then the ECO's sign-off run, its checks and release
run.
