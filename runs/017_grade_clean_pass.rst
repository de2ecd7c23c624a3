Run 017: the 1.1 GHz grade from an empty build folder
=====================================================

Run 017 was ``make signoff-1100mhz SIGNOFF_ARGS=--record`` in a fresh clone
of commit ec8ee34 with an empty build folder and the locked limits beside
it, one uninterrupted make at one commit. It differs from run 016 only in
the grade's slew repair, which keeps 25% in hand. The make built the grade
from synthesis to GDS, release 1.0's floorplan for the pin comparison, the
sign-off run and every project check of the grade, at 8 threads. The
release 1.0 and 1.1 layouts were not built in it. CI ran on the same
machine during part of the detailed route.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - setup (ps)
     - hold (ps)
     - cells
     - SLVT
     - hold buffers
   * - synthesis
     - 146 s
     -
     -
     - 46,854
     -
     -
   * - floorplan
     - 162 s
     -
     -
     -
     -
     -
   * - placement (before and after its repair)
     - 403 s
     - -112.5, -5.4
     - -16.9
     -
     -
     -
   * - clock tree
     - 685 s
     - +24.3
     - +9.9
     - 50,220
     - 2.27%
     - 2,691 (2.88%)
   * - global route
     - 415 s
     - +21.3
     - +10.0
     - 50,539
     - 2.65%
     - 2,890 (3.08%)
   * - detailed route and fill
     - 3,111 s
     -
     -
     -
     -
     -
   * - final (flow's view)
     - 245 s
     - +3.4
     - -4.4
     - 50,539
     - 2.65%
     - 2,890 (3.08%)

The flow took 86 minutes and the whole make 129 minutes 20 seconds
(``real`` of ``time make``), with release 1.0's synthesis and floorplan
(255 s), the sign-off run (16 minutes) and the checks in it. Global route had no overflow (18.4% of the
resources), and detailed routing ended at 0 violations (23,234 after its
first pass).

Sign-off
--------

::

    SIGNOFF FAIL mbd_1100mhz (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.003412 hold_slack_ns=-0.004378 cell_area_um2=6843.7 power_mw=209.64 synth_cells=46854 wire_length_um=4.4764e+05

* ``slack``: setup +3.4 ps at SS (``u_topk/g_group[3].g_entry[5].count_q[1]``
  into ``u_topk/tree_level1[1][144]``), +73.2 ps in shift. Hold misses by
  4.4 ps at FF on one endpoint of 16,028, in both modes:

  ::

      fail hold/func/FF: -0.004378 ns (at least 0), u_ingest/stage1_data[25]$_DFF_P_/QN to u_topk/g_group[3].g_entry[7].count_q[26]$_DFFE_PP_/SI; 1 of 16028 endpoints miss

  It is a scan hop from an ingest flop, clocked at 186.6 ps at FF, straight
  into the scan input of a topk flop on a lifted leaf of table group 3,
  clocked at 228.4 ps, with 45 ps of data path and no hold buffer. Global
  route had it at the 10 ps hold margin, so extraction took 14.4 ps from
  it. The same endpoint was the worst hold in run 016 (+2.7 ps).
* ``electrical``: passed; the worst signal slew is 286 ps at FF, against
  328.6 ps in run 016.
* ``clocks``: clock slew 52.3 ps at TT; port registers within 17.8 ps of
  their mean at SS.
* ``ir``: 1.24% VDD and 1.29% VSS. ``power``: 209.6 mW at TT on the workload
  run.
* ``frozen``: ports, pins, pin order and outline equal to release 1.0's
  floorplan (0 changes each). ``bench``, ``coverage``, ``mutants``,
  ``gatesim``, ``equiv``, ``drc``, ``lvs``, ``routing``: passed as in run
  016 (30 of 30 mutants, 19 of 20 in control, the survivor mutant 105).
* ``record``: this run wrote the grade's rows in runs/signoff.csv.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - port timing against the neighbours' 350 ps
     - pass; worst input setup +29.5 ps at SS (``dsc_len[13]``), worst hold
       +10.8 ps at FF (``exp_data[29]``); bad case fails
   * - clock report
     - pass; insertion 344.5 ps and skew 72.8 ps at SS (238.5 and 57.2 ps at
       FF), port registers 302.7 to 330.9 ps, SRAM lead 42.3 ps; bad case
       fails
   * - views, model check
     - pass, ``clk_core`` at 908 ps in the hand-off SDC; the bad cases fail
   * - floorplan on the final layout
     - pass
   * - hold buffers, SLVT
     - 3.08% of the cell area, 2.65% of the cells; bad cases fail
   * - scan shift, reset
     - 17 of 17 chains; the reset simulation passes; the four scan and two
       reset bad cases fail with their texts

Against run 016
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 016
     - run 017
   * - setup at SS
     - +12.9 ps
     - +3.4 ps
   * - hold at FF
     - +2.7 ps
     - -4.4 ps
   * - worst signal slew at FF
     - 328.6 ps (13 pins over)
     - 286 ps
   * - insertion, skew at SS
     - 350.4, 84.1 ps
     - 344.5, 72.8 ps
   * - cells, SLVT, hold buffers
     - 51,277, 3.23%, 3.48%
     - 50,539, 2.65%, 3.08%

The slew margin moved every stage, so the two runs differ by more than the
slew: the tree and the table group's leaves came out otherwise, which fixed
the clock misses and cost setup margin. From the tree stage to sign-off the
flow lost 20.9 ps of setup here and 11.8 ps in run 016, both inside the
25 ps margin. Hold at the one scan hop lost 14.4 ps against the 10 ps that
the flow keeps. Neither figure is enough to choose a margin from two runs,
so the next step is a hold repair on the extracted layout or a hold margin
derived from this hop's loss; neither was tried here.

CI (``.ci/run`` with an empty home) from a fresh clone of commit 1c739a1,
alone on the machine, passed 5 of 5 steps in 13 min 25 s.

``doc/layout_1100mhz.png`` is run 017's layout (``scripts/layout_picture.py``).

Not run: ``make signoff`` of releases 1.0 and 1.1 at this commit, and the
grade's view comparison with release 1.1 (``make compare-views-1100mhz``),
which needs release 1.1's layout. The project checks whose scripts gained
arguments for the grade (views, model check, clock report, port timing) ran
again with their bad cases on the working tree's release 1.0 layout while
this run went on (``make views views-bad model-check model-check-bad
clock-report clock-report-bad port-timing port-timing-bad``), and every one
passed, the views check also on the new period case.
