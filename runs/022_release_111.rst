Run 022: release 1.1.1 routed with the held nets let go; its sign-off run fails on the re-arm
=============================================================================================

Run 022 builds release 1.1.1, the release 1.1 ECO on release 1.0.1's layout
(run 021), with the new step ``eco/eco1_release.py`` in the ECO's routing
stage, and runs its sign-off run with ``--record`` and its layout checks.
Everything ran at 8 threads in run 021's clone of the repository, with the
locked limits beside it.

How it was built
----------------

The clone was pulled to commit dcea778, which adds ``eco/eco1_release.py``
and its call in the ``eco1-route`` recipe. ``make -o eco1-src eco1-final``
found synthesis of the patched sources, the change's netlist and the frozen
placement script up to date from run 021 (their inputs have the same
content), and ran the routing stage and the final stage (7,820 s in all).
``-o eco1-src`` keeps make from rebuilding ``build/mbd_eco1/src`` while
other steps read it; the folder was written by run 021 at fcfa97f from the
same sources and patches. Commit e0da82b, pulled before the sign-off run,
changes only ``signoff/pending``.

The routing stage:

* The frozen held-wire routing (``eco/eco1_route.tcl``) ran first, as in run
  021, and ended the same way, with the same violations by pass (766, 87,
  63, 2, 1 ...) and ``FLW-1201`` after three rounds on the M3 spacing marker
  between ``net9193`` and a VSS via at (106.725-106.740, 45.343-45.377) um.
* ``eco/eco1_release.py`` read that report and let go the 142 held signal
  nets that drive or read a cell within 1 um of the marker, or whose wire
  comes within 1 um of it on M1 to M4 (report
  ``build/mbd_eco1/reports/eco1_release.rpt``; the first routing's reports are
  kept as ``*_first.rpt``).
* The frozen routing then ran once more: 52,183 nets held, 615 routed, and
  its first round cleared every violation (2,257, 539, 476, 127, 47, 23, 23,
  0 by pass, 32 minutes of detailed routing). Nets whose wires differ from the
  released ones: 594 by the script's count, 591 by sign-off's.

A trial of the same two steps at 6 threads on a copy of run 021's failed
routing gave the same violations by pass and the same final report, and
its sign-off run without ``--record`` read the clock slew miss below before
run 022 started its own.

The flow's own final report read setup +10.3 ps and hold -3.7 ps on
``exp_data[14]``; that report times the outputs against the flow's
constraints, not sign-off's (release 1.0.1 read -2.9 ps there and +8.8 ps
in the port-timing check).

Sign-off
--------

``signoff run signoff/mbd_eco1.toml -j 8 --record`` (2,605 s) read::

    SIGNOFF FAIL mbd_eco1 (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

Passed: lock, design, bench (16 of 16), coverage, mutants, size,
structure, crossings, frozen, placement, macros, grid, routing, drc, lvs,
corners, parasitics, slack, electrical, sdc, constrained, exceptions and
goals. Setup +10.3 ps at SS and hold +1.8 ps at FF; 275 cells added, 0
released cells moved, removed or resized, 591 nets routed again (at most
418, 0 and 1,558).

The misses:

* ``clocks``, slew at TT in both modes: 73.2 ps against 60 ps on
  ``u_regs/last_frame[31]``, 13 of 7,069 clock pins over, all on the leaf
  ``net10508``. The frozen ECO script's rule (the nearest ungated leaf with
  fewer than 32 sinks whose latest sink is within 330 ps) hangs eight new
  ``LAST_FRAME`` flops on that leaf, and four of them stand 7 to 19 um from
  its released sinks (``build/mbd_eco1/reports/eco1_clock.rpt``):
  the leaf goes from 24 to 32 sinks and from 65.8 to 94.4 um of wire
  (extracted: 10.4 to 15.5 fF, 3.1 to 4.4 kohm in all). The same leaf read
  38 to 40 ps in release 1.0.1. A timing session on the trial's layout that
  swapped the leaf's BUFx12 for BUFx16f or BUFx24 read 70.3 and 69.4 ps, so
  the wire, not the driver, sets the slew. ASAP7's width tables allow M2 and
  M3 wires of 18 nm or 90 nm only, so a wider rule for the leaf is no
  remedy either. Listed in ``signoff/pending``.
* ``gatesim``, the workload and registers runs on the final netlist: in the
  cycle after a done cycle with ``CONFIG.AUTO_ARM`` set the state stays done
  (``STATUS`` reads 5) where the patched RTL re-arms (1). ``power`` and
  ``ir`` fail with it, since they read the workload run.
* ``equiv``: 145 of 7,080 registers differ from the patched RTL's synthesis,
  among them ``u_trigger.state[2]``; 12 bits of ``u_lanes.profile[1]``
  differ and 132 ``u_lanes`` registers have no partner, which is not yet
  explained. ``rtl``: 467 registers and 110 macro inputs differ from the
  patched RTL, such as ``u_export.log_index`` and the ring's ``ce_in``.

The ECO's change cuts the CTRL.ARM command net that ``eco/locate.py``
finds by simulation, and ORs the re-arm into it. On release 1.0.1's
netlist that net is ``_25832_`` (an OR2 whose loads are an inverter and a
placement buffer, both moved to the change's output). Evaluated on 4,096
random vectors, with the addresses drawn as ``eco/locate.py`` draws them and
again with a third from all 1,024 words, ``_25832_`` equals the inverted
command on every vector, so it is the command's net; yet the trigger state
does not follow the re-arm. A walk back from the D pins of
``u_trigger/state[0..2]`` in both netlists finds the command net (through
the placement buffer's copy ``net7224``, which the cut moves to the
change's output) and also ``_16808_``, one of the command's two inputs,
read on its own by the state logic (``_67171_`` to ``_67174_``). So
synthesis of the mended RTL built the next state from the command and from
a part of it side by side, and a re-arm ORed into the command alone breaks
that relation. This is a reading of the netlist, not a proof. Release 1.1 on
release 1.0's netlist passed the same checks in run 013.

The figures written to ``runs/signoff.csv`` by ``--record`` were not
committed, since the run fails and the file keeps release 1.1's record of
run 013. They were: setup 0.010338 ns, hold 0.001821 ns, cell area 6,984.69
um\ :sup:`2`, wire length 471,228 um, 32,318 timed endpoints, 46,897
synthesized cells, bench 14,233 cycles with 60,471 checks (2,852
directed), and no power figure.

Layout checks
-------------

The layout checks of release 1.1.1 ran beside the sign-off run
(``make -o eco1-src`` with each ``-eco1`` target):

==========================  ==========================================================
check                       result on release 1.1.1 (run 022)
==========================  ==========================================================
``port-timing``             setup +80.0 ps at SS (``exp_ready``), hold +8.8 ps at FF
                            (``ahb_hrdata[11]``); the bad case failed
``views``                   passed; the three bad cases failed
``model-check``             every port group within 5 ps at SS and FF; the bad case
                            failed
``check-final-floorplan``   54.1% cell utilization; 17 chains, one of 467 flops
``clock-report``            insertion 349.4 ps, skew 76.9 ps at SS, port registers
                            309.0 to 341.7 ps, SRAM lead 47.4 ps; FF 240.6 and
                            62.8 ps; the bad case failed
``hold-buffers``            3.93%; the bad case failed
``vt-share``                2.13% SLVT; the bad case failed
``scan-sim``                17 of 17 chains; the four bad cases failed
``reset-sim``               pass in all three cases, both bridge toggles known and 0
                            after both resets; the three bad cases failed
``compare-views``           the abstract is release 1.0.1's (510 pins); arcs move at
                            most +10.9 ps at SS and +9.7 ps at FF (setup of
                            ``scan_in[16]``); the bad case failed
==========================  ==========================================================

The clock report's limits are insertion and skew, which pass with 0.6 ps
and 3.1 ps to spare; its flop slew column (77.6 ps at SS) has no limit of
its own. ``layout-eco1: every step passed``.

What is next
------------

* The re-arm: find where the mended netlist's state logic takes the arm
  condition, and cut the change in there as well, in a step outside the
  frozen scripts after ``eco/locate.py``; then account for the ``u_lanes``
  points of the equivalence check.
* The clock slew: hang the far new flops of ``net10508`` on other ungated
  leaves nearby in a step between placement and routing. ``net10359``,
  ``net10734``, ``net10505`` and ``net10504`` lie 2.4 to 6.5 um from the four
  far flops, and all but ``net10734`` (30 flops) already hold 32 sinks after
  the ECO, the frozen rule's cap. A trial
  of that move on the routed layout (the four far flops moved to those
  leaves, the five leaf nets routed again at 4 threads) was stopped once at
  30% of its first routing pass, when it held 23 GB beside the sign-off
  run, and again after its second pass: the router, which reworks the
  whole layout in each pass, read 237 and 149 violations after 90 minutes,
  so its effect on the slew is not known.
