Run 018: the grade's repair on the extracted layout, trials
==========================================================

Run 017 missed hold at FF by 4.4 ps on one scan hop and kept only +3.4 ps of
setup. Run 018 built the repair stage (``make grade-repair``) and tried it
on copies of run 017's work folder, at 8 threads, each trial from run 017's
routed database (``5_3_routed.odb``): trials 1 to 3 in the working tree,
trials 4 and 5 side by side in clones of commit 5af6457 with the trial's
change. The stages before the repair were up to date by their stamps, so
each trial ran only the repair, the final stage and ``signoff run
signoff/mbd_1100mhz.toml -j 8``.

The repair's own timing in the grade's flow constraints, before and after it
(``reports/repair_timing.rpt``):

::

    == extracted, before the repair
    worst slack max 3.4
    worst slack min -4.4
    == after the repair, changed nets estimated
    worst slack max 12.1
    worst slack min 5.2

The extraction in the repair's own session gives sign-off's figures exactly
(+3.4 and -4.4 ps). The repair inserted one setup buffer, resized five cells
(two up, three to a faster threshold voltage) and inserted five hold buffers
in every trial, and slew buffers as the margin asked.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed again
     - router
     - result
   * - 1
     - 507: 66 changed, the rest with an M1 or M2 guide near a new cell
     - 4 markers after 26 passes, then stopped
     - Round 1 kept four M2 spacing and end-of-line markers between the
       released ``net10353`` and the held ``net11934``, on two inputs of
       the same cell ``_54025_``. Round 2 let the held net go and stopped on
       its restored guides: ``[ERROR DRT-0218] Guide is not connected to
       design for net net11934``.
   * - 2
     - 5,309: 95 without wires, 320 with an M1 or M2 shape within 150 nm of
       one of the 27 new or moved cells, 4,894 small nets on cells that a
       released net reaches
     - 5,238 markers after the first pass, 0 after 18; stage 1,561 s
     - ``SIGNOFF FAIL mbd_1100mhz: 28 passed; failed: slack, electrical``.
       Setup +8.2 ps, hold +2.0 ps. Slack failed only on the two pending
       rows, which nothing failed under any more. Electrical failed on five
       pins of ``net8802`` (33 loads, a BUFx24 driver) at FF, 326.9 ps
       against 320 ps. That net had been released for a nearby buffer and
       came out 5% longer (30.8 to 32.5 um).
   * - 3
     - 9,948 with the slew margin at 25%: 150 without wires, 583 near the
       55 new or moved cells, 9,215 small nets on shared cells
     - 9 markers after 29 passes in round 1, then stopped in round 2
     - Round 1's last nine markers each paired a released net with a held
       one, 7.6 to 8.6 um from the nearest new cell, at the far pins of the
       released nets. Round 2 let the held nets go and stopped as in trial
       1: ``[ERROR DRT-0218] Guide is not connected to design for net
       net11947``.
   * - 4
     - every signal net (52,317), nothing held
     - 23,264 markers after the first pass, 0 after six; stage 4,043 s
     - ``SIGNOFF PASS mbd_1100mhz: 30 passed``. Setup +13.1 ps, hold +0.6
       ps at FF (``scan_in[9]`` into ``u_topk/g_group[0].g_entry[7]
       .hash_q[29]``, the only endpoint under 2 ps).
   * - 5
     - 733: trial 3 without the small nets on shared cells
     - 36 markers after six passes
     - Killed by the kernel for memory (24.9 GB) while trial 4's full route
       ran beside it; not repeated.

Trial 2's routing, DRC, LVS, frozen pins and outline, equivalence, bench and
gate-level simulation all passed. Its port timing passed, with the worst
output hold +8.0 ps at FF on ``exp_data[47]`` against the neighbours' edge.
Its clock report passed too (insertion 346.3 ps and skew 74.5 ps at SS, SRAM
lead 44.5 ps, port registers 305.1 to 333.2 ps).

The flow's own final report of trial 2 reads hold -7.6 ps, on the same
``exp_data[47]``. That report times the outputs against the flow's 58 ps
stand-in for the neighbours' edge, not sign-off's. The hold buffer on the
scan hop from ``u_export/exp_data[47]`` took the SI load off its QN net (5.4
to 3.2 fF), so the output path became 6 ps faster, more than the repair's
estimate showed. Port timing is the check that judges this path.

Trial 4 is the stage as committed, in a trial form: it released every net
through a ``--all`` switch of the held-wire release script, which the
committed stage replaces by removing the wires in ``flow_1100mhz/repair.tcl``
(the rest of the script and the routing are the same). Its project checks on
the layout:

.. list-table::
   :header-rows: 1

   * - check
     - trial 4
     - run 017
   * - sign-off
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF FAIL``, failed slack
   * - setup at SS, hold at FF
     - +13.1 ps, +0.6 ps
     - +3.4 ps, -4.4 ps
   * - clock report at SS (insertion, skew, SRAM lead, port registers)
     - 343.8, 72.3, 42.2 ps, 302.4 to 330.6 ps
     - 344.5, 72.8, 42.3 ps, 302.7 to 330.9 ps
   * - port timing against the neighbours' edge
     - pass, output hold +5.1 ps at FF on ``exp_data[47]``
     - pass, output hold +10.8 ps at FF on ``exp_data[29]``
   * - hold buffers, SLVT
     - 3.09%, 2.68%
     - 3.08%, 2.65%
   * - cells, cell area
     - 50,588, 6,851.0 um2
     - 50,539, 6,846.4 um2

On trial 4's layout the views, the model check (every port group within 5
ps of flat timing at SS and FF), scan shift through all 17 chains, the
four-state reset simulation and the floorplan check passed, and each bad
case of the views, scan shift and reset simulation failed with its text.
The model check's bad cases were not run. ``scripts/compare_views`` against
the working tree's release 1.1 views (not a numbered run) found the same
abstract (510 pins, 45 obstruction lines) and the same set of arcs. The
largest arc changes are -193.4 ps on ``scan_out[15]``'s output transition
at SS and -54.3 ps on ``dsc_queue[5]``'s setup at FF.

``doc/layout_1100mhz_repair.png`` is trial 4's layout, drawn by
``scripts/layout_picture.py --start`` against run 017's. The 49 cells that
it marks as new are the repair's slew, setup and hold buffers, spread over
the topk table, the register file and the ingest columns.

CI from a fresh clone of commit 62adffd (the committed stage and these
records) passed 5 of 5 in 14 min 37 s while trial 4's checks ran beside
it.

The release 1.1 bench variants ran at 908 ps in the working tree with the
grade's sources (``scripts/bench_variants --grade``): 10 of 10 caught in 721
s, and the comment-only variant reported as missed.

Changes that followed
---------------------

- Trial 1 to 2: the nets near new cells are found from their wires' M1 and
  M2 shapes instead of their guides, and the small nets on every cell that
  a released net reaches are released as well
  (``flow_1100mhz/release_nets.py`` at commit 5af6457). Trial 2 then ended
  in round 1.
- Trial 2 to 3: the repair's slew margin is the grade's 25%, as at
  placement and global route, instead of release 1.0's 15%.
- Trial 3 to 4: every signal net is routed again, since the held-wire
  script's second round stops on the held nets that it lets go, and that
  script is release 1.1's. The release script was removed.

The stages before the repair are deterministic: a clean start at commit
5af6457, stopped during global route, made synthesis, floorplan, placement
and tree databases byte for byte the same as run 017's.

Not done
--------

The trials ran on copies of run 017's routed database, not from an empty
build folder. Trial 5 was lost for memory and not repeated. No clean run of
the grade with the repair stage was made yet, and ``make signoff`` (releases
1.0 and 1.1) was not run again.
