Run 023: release 1.1.1 signed off, with the re-arm reaching every use of the command and the new flops spread over leaves
========================================================================================================================

Run 023 builds release 1.0.1's layout again from an empty build folder, then
release 1.1.1 (release 1.1's ECO on that layout) with the two mends of the
MBD design review's rows D13 and D14, and signs release 1.1.1 off.
Everything ran at 8 threads in the project's checkout on a new machine, with
the locked limits beside it.

Release 1.0.1's layout again
----------------------------

``make final`` ran from an empty ``build/`` at commit c37114f, whose flow
inputs are run 021's. Stage times: tree 636 s, global route 620 s, detailed
route 3,214 s, the frozen ECO stage 2,861 s, trim 141 s, final 275 s (this
machine is about twice as fast as run 021's). The layout repeats run 021's:
the trim stage made the same two swaps (skew 80.8 to 77.7 ps, latest flop
347.6 ps), and the flow's final report reads setup +12.0 ps and hold
-2.9 ps, as in run 021. Release 1.0.1's sign-off run was not repeated.

The mends
---------

Commits 9916b69, e1323fc and 1382075; the ECO scripts are no longer locked.

* Re-arm (row D13). ``eco/locate.py`` finds the CTRL.ARM command net
  (``_25832_``, an OR2 of ``request_data[0]``'s QN and ``_16808_``) and
  now also every gate that reads all of that gate's inputs and depends on
  them only through the command: the OR3 ``_67171_`` of the trigger's next
  state (pins A and C). ``eco/eco1.tcl`` ties those pins to the patched
  command (``FLW-1219``: 2 pins).
* Names for the equivalence check (row D13). Synthesis grouped u_lanes's
  sixteen 3-bit profiles into 4 words of 12 bits in the released netlist
  and into 2 words of 24 in the patched RTL's synthesis, so that
  ``u_lanes/profile[1][0]`` stood for another lane's bit in each.
  ``eco/align_names.py`` pairs the patched synthesis's registers with the
  released netlist's by next-state function (random simulation, values by
  name) and renames 37 of them (36 profile bits and
  ``u_ring/macro_write[2]``); sign-off's equivalence check reads that
  netlist (``build/mbd_eco1/synth/results/1_synth_aligned.v``).
* A check before routing (row D13). ``eco/check_change.py`` compares the
  placed ECO netlist with the aligned patched synthesis on every point whose
  next value moves when ``AUTO_ARM`` or ``LAST_FRAME`` flips, on 4,096
  vectors with the request address drawn from the register map and the
  state from its six values, and fails the ``eco1-place`` stage on a
  difference. ``eco1-check-change-bad`` runs it with the two pins back on
  their released nets (a patch of the command net alone).
* Clock leaves (row D14). ``eco/eco1.tcl`` foresees each changed leaf's
  slew as its routed slew (released parasitics) times its placement
  estimate with the new flops over that without, and holds it to the worst
  routed slew of the released leaves. The furthest new flop of a leaf over
  the bound moves to the nearest other leaf, which is then barred to it.

Before release 1.0.1's final layout existed, the change and placement
steps ran on a copy of its tree-stage database, with placement parasitics
in place of the released ones and the 330 ps arrival filter of the leaf
rule relaxed, since that database's estimated arrivals are later: the check
passed on 166 points and its bad case failed on ``u_trigger/state[2]``,
and with the slew bound forced to 30 ps the leaf rule moved flops for 16
rounds and stopped the stage with ``FLW-1201``. That copy of the script was
a trial and is not in the tree.

How release 1.1.1 was built
---------------------------

``make -o eco1-src eco1-final`` at commit 1382075 (the sources in
``build/mbd_eco1/src`` were made by ``make eco1-synth`` at c37114f from the
same sources and patches):

* Change: ``locate`` found the root ``_25832_`` and ``_67171_`` A and C;
  ``align_names``: 37 registers renamed. 14 s.
* Placement (214 s): 248 cells created, 33 of them flops; 278 new cells
  after repair; 371 nets changed and 68 neighbours. The leaf rule
  (``build/mbd_eco1/reports/eco1_clock.rpt``): the first pass hung eight
  flops on ``net10508``, foreseen at 79.2 ps against a bound of 59.1 ps at
  SS; the rule moved all eight to other leaves (61.2 ps foreseen with one
  left). The 33 flops hang on 17 leaves, at most two a leaf, foreseen at
  30.3 to 40.8 ps. ``check_change``: PASS, 166 points, none differ.
* Routing (2,551 s): the held-wire routing's three rounds ended with 1, 2
  and 3 violations, all on the same M3 spacing marker as in runs 021 and
  022 (``net9193`` against a VSS via at 106.725, 45.343 um). As there,
  ``eco/eco1_release.py`` let go the 142 held nets around it, and the
  second routing (52,160 nets held, 641 routed) ended clean in its first
  round: 2,390, 471, 509, 157, 49, 22, 19, 19, 0 violations by pass.
  No ECO script falls out of use: the routing still needs that step.
* Final: 268 s. The flow's own report reads setup +10.3 ps and hold
  -3.8 ps against the flow's constraints (port paths; the port-timing
  check below reads them against sign-off's edge).

``make -o eco1-src eco1-check-change-bad``: ``check_change`` FAIL with
``u_trigger/state[2]`` different on 182 of 4,096 vectors, the point that
run 022's equivalence check found; the target passes.

Sign-off
--------

``signoff run signoff/mbd_eco1.toml -j 8 --record`` (1,300 s) with
``signoff/pending`` empty read::

    SIGNOFF PASS mbd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, clocks 16 of 16 (clock slew
at TT 57.7 ps, the released leaf that was already the worst), power
193.7 mW at TT with 174.8 mW in the macros, drop 1.18%, setup +10.3 ps at
SS and hold +1.9 ps at FF. Frozen: 278 cells added, 0 removed, resized or
moved, 621 nets routed again. The record's figures are committed in
``runs/signoff.csv`` (cf0eb82), in place of release 1.1's of run 013.

At cf0eb82, which holds the record and the empty pending list, ``signoff
run signoff/mbd_eco1.toml -j 8 --release --out
build/signoff/mbd_eco1_release`` on the same layout read::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mbd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Layout checks
-------------

The layout checks of release 1.1.1 and the ECO's own steps ran beside the
release run and ended with ``layout-eco1: every step passed``, each with ``make -o eco1-src`` (the sources were made at
c37114f from the same files), at cf0eb82:

==========================  ==========================================================
check                       result on release 1.1.1 (run 023)
==========================  ==========================================================
``port-timing``             setup +80.0 ps at SS (``exp_ready``), hold +8.8 ps at FF
                            (``ahb_hrdata[11]``); the bad case failed
``views``                   passed; the three bad cases failed
``model-check``             every port group within 5 ps at SS and FF; the bad case
                            failed
``check-final-floorplan``   54.1% cell utilization; 17 chains, one of 466 flops
``clock-report``            insertion 349.4 ps, skew 77.0 ps at SS, port registers
                            306.4 to 341.7 ps, SRAM lead 47.6 ps; FF 240.7 and
                            62.8 ps; the bad case failed
``hold-buffers``            3.93%; the bad case failed
``vt-share``                2.13% SLVT; the bad case failed
``scan-sim``                17 of 17 chains; the bad cases failed
``reset-sim``               pass in all three cases, both bridge toggles known and 0
                            after both resets; the bad cases failed
``compare-views``           the abstract is release 1.0.1's (510 pins); arcs move at
                            most +12.6 ps at SS (``scan_out[12]``) and +8.5 ps at FF;
                            the bad case failed
``eco1-check-change-bad``   failed as expected (``u_trigger/state[2]``)
``frame-count-proof``       base case and induction pass, 4 of 4 assertions; the
                            saturating bad count fails
``bench-variants``          10 of 10 caught (957 s); the bad case failed
==========================  ==========================================================

CI
--

A fresh clone of 1382075 ran ``.ci/run`` with an empty home folder and
passed 7 of 7 in 958 s, with the new ``eco_scripts`` job, and a fresh
clone of 31c7d05, whose later commits change only the record, the pending
list and documents, passed 7 of 7 in 1,052 s.
