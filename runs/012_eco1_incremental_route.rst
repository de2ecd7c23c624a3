Run 012: release 1.1 ECO trials on the released layout
======================================================

Run 012 made release 1.1's change on release 1.0's final layout and tried to
route it incrementally. It ran in the working tree's build folder, which
held run 011's build folder; the frozen final stage was run there again
(``make final``, 294 s) and wrote a netlist equal to run 011's, so the ECO's
start is release 1.0's final database. The ECO scripts were developed over
commits 8bd9002 to the commit of this record, and the trials below name the
state of the scripts that each used. Runs were at 8 threads, beside other
jobs. It is not a clean run.

Release 1.0 with the shared configuration
-----------------------------------------

The project part of the sign-off configuration moved to
``signoff/mbd_common.toml``, which ``signoff/mbd.toml`` and
``signoff/mbd_eco1.toml`` both include. ``signoff run signoff/mbd.toml`` on
release 1.0's layout in the working tree, with the locked limits beside it,
read:

::

    SIGNOFF PASS mbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.014424 hold_slack_ns=0.003108 cell_area_um2=6856.9 power_mw=192.24

so the lock check passed for mbd (64 locked files, ``signoff lock``: LOCK
PASS) and the figures are run 011's. No sign-off run of ``mbd_eco1`` beyond
its function checks was made, so its lock check has no result yet.

Function and proofs
-------------------

CI at commit c2a2cb8 (a fresh clone, 15 minutes) passed with the new
function check of the patched copy:

::

    PASS  bench        16 of 16 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  mutants      2 of 2 items passed, 332 s
    figures: bench_ingest_rows_per_kcycle=1000 bench_descriptors_per_kcycle=1000 bench_export_beats_per_kcycle=1000 bench_cycles=14233
    SIGNOFF PARTIAL mbd_eco1 (not signed off): 4 passed; not applicable: lock

In the working tree, ``make frame-count-proof`` passed (basecase and
induction, four assertions) and its bad case failed on
``frame_end_counts``; ``make mutant-proof`` passed and both bad miters
failed with their assertions; ``make bench-variants`` saw all ten bad
register files fail the bench (696 s) and ``make bench-variants-bad``
reported the comment-only variant as missed.

The change and its placement
----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - the change's netlist (``eco/change.sv``)
     - 209 cells, 33 of them flops
   * - the arm command found by ``eco/locate.py``
     - ``_26043_`` (the inverted command, one root net, no true copy)
   * - taps beside released drivers
     - 39, and one on the ``scan_en`` port net
   * - repair on placement parasitics
     - 26 buffers in 10 nets, 2 resizes; 2 sizings of released cells set
       back; 275 new cells in all
   * - placement
     - 0 released cells moved; distance from aim: median 0.95 um, 90% under
       3.4 um, largest 27.4 um
   * - clock
     - 33 flops on 13 ungated leaves, each under 32 sinks and 330 ps
   * - scan
     - one run of 33 flops ahead of ``u_ahb/holding[20]``; that chain grows
       by 33
   * - timing through new cells (placement parasitics)
     - setup +10.4 ps at SS (``last_frame[30]``), hold +43.8 ps at FF
       (``holding[23]``), no slew or capacitance violation
   * - nets to route
     - 362 changed (new nets, released nets with new loads, the cut nets),
       10 kept nets whose M2 wires cross a new cell

Routing trials
--------------

1. Scripts at commit 8bd9002, each new flop on its nearest leaf and sharing
   its neighbour's scan enable: the router stopped in pin access on
   ``u_topk/g_group[2].g_entry[6].hash_q[22]/SE``, a 44-pin scan-enable net
   that had a new load. Stopped by hand.
2. With taps and repair but the same scan and clock hookup: 2,283
   violations after the first pass, after another stop in pin access on the
   same pin. Stopped by hand.
3. Commit c2a2cb8 (one scan enable of its own, clock leaves with room, no
   new cell under M2 wires of clock nets or of nets over six pins): the
   same pin stopped the router twice when only its own net was routed
   again. Stopped by hand.
4. Rounds: the pin's surroundings routed again (56 nets), then 3,007, 1,053,
   1,023 and 983 violations, flat at 983 for seven more passes. The next
   round routed again the 441 nets that the violations name, kept or not,
   and came back to the same 983 (4,465 after its first pass). Of the
   violations, 347 are between two released nets (rerouted leaves and
   tapped nets against kept wires), 290 between a new and a released net,
   77 between new nets, and 181 name a supply net. Half lie in the
   north-west, where the AHB bridge's holding register and the register
   file are.
5. Commit 70725ec, rounds with every kept net that has a wire point within
   1 um of a violation routed again as well. The first round stopped in pin
   access on the same pin; the second, with the 56 nets around it, went
   3,007, 1,053, 1,023 and 983 again; the third routed again 5,969 nets
   (over the goal of 1,558, 3% of the signal nets) and went 21,299, 3,219,
   2,455 and 1,191 in its first four passes. It was still running when this
   record was written, so its end is not known.

CI at commit 7f68e31 (a fresh clone) passed: 3 passed, 0 failed, the flow
part in 819 s.

What is left
------------

No routed release 1.1 layout exists, so the final stage, the ``mbd_eco1``
sign-off run beyond its function checks, the layout checks on the ECO, its
views and their comparison with release 1.0's were not run. The nets that
conflict with kept wires lie mostly around the AHB bridge's holding register
in the north-west, where the change's read data joins 32 existing D nets;
moving the change's read logic and ``LAST_FRAME`` away from that corner, or
a larger but bounded set of neighbours chosen by the gcells that the new
nets' guides cross, are the next things to try.

Run 013 found the cause of the stall (the router's track assignment does not
see the wires of ordinary nets, so it put new nets on kept wires' tracks) and
routed the ECO with every kept net held on its released wire; see its record.
