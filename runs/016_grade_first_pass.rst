Run 016: the 1.1 GHz grade's first full pass
============================================

Run 016 took release 1.1's RTL through the grade's flow from synthesis to
GDS, then ran ``signoff run signoff/mbd_1100mhz.toml`` and every project
check on the layout. It ran in the working tree's build folder at 8
threads, with no change of RTL. It is not one make at one commit: the trial
(run 014) synthesized at commit b0580ec's content, the grade's flow
constraints then gained the neighbours' edge for inputs (31 ps) and the
stages from the floorplan on ran again (``make grade-grt`` at 23:27 to
23:53, ``make grade-final``), and the bench fix (commit 6650df4) changed only
the bench files of the grade's copy, which no stage reads. ``make
signoff-1100mhz`` then ran the sign-off and the port timing. A change to
the grade's flow configuration made during that run (the slew margin below)
started the flow again at the next step, so it was stopped, the work folder
was copied as it stood after the final stage (``build/mbd_1100mhz_016``, its
synthesized netlist byte for byte the same), and the rest of the checks ran
on the copy by the same commands as the ``-1100mhz`` targets.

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
   * - placement (after its repair)
     - 340 s
     - -5.2
     - -16.9
     - 53,045 (trial)
     - 0.1% (trial)
     -
   * - clock tree
     - 714 s
     - +24.7
     - +9.6
     - 50,859
     - 2.57%
     - 3,009 (3.18%)
   * - global route
     - 448 s
     - +23.1
     - +10.0
     - 51,277
     - 3.23%
     - 3,309 (3.48%)
   * - detailed route and fill
     - 2,929 s
     -
     -
     -
     -
     -
   * - final (flow's view)
     - 288 s
     - +12.9
     - +0.3
     - 51,277
     - 3.23%
     - 3,309 (3.48%)

Synthesis took 122 s and the floorplan 137 s, so the flow took about 83
minutes. The tree stage's repair started from -180.1 ps including its 25 ps
margin, at the clock gate enables of the topk table groups
(``u_topk/g_group[0].u_clock_gate/u_icg/ENA``), and ended at +25.0 ps with
567 resized cells (464 of them to another threshold voltage), 237 buffers
and 7 clones. Global route had no overflow (18.4% of the resources used,
M2 30.2%), and detailed routing ended with 0 violations after its stubborn
tiles passes (23,447 after the first pass). These timing figures are the
flow's, with the inputs 31 ps late and the outputs' hold 58 ps early.

Sign-off
--------

::

    SIGNOFF FAIL mbd_1100mhz (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults
    setup_slack_ns=0.01294 hold_slack_ns=0.002712 cell_area_um2=6936.2 power_mw=211.36 synth_cells=46854 wire_length_um=4.4838e+05

* ``slack``: setup +12.9 ps at SS (``u_topk/early_hit[16]`` into the
  table group 3 clock gate's enable), +72.6 ps in shift; hold +2.7 ps at FF
  (``u_ingest/stage1_data[25]`` into a topk scan input), +22.0 ps at SS.
* ``electrical``: 13 pins over the 320 ps slew limit at FF in both modes,
  up to 328.6 ps at ``_77255_/B``. They are the loads of one net, 94 of them,
  driven by a BUFx10 that placement's repair inserted (``place12571``). The
  same pins read 317.7 ps at SS and 315.2 ps at TT.
* ``record``: no row of ``mbd_1100mhz`` in runs/signoff.csv, since this was
  no ``--record`` run.
* ``frozen``: ports, pins, pin order and outline equal to release 1.0's
  floorplan database (0 changes each).
* ``clocks``: clock slew 57.0 ps at TT; the port registers within 13.5 ps
  of their mean at SS, against 45.4 ps.
* ``ir``: 1.24% VDD and 1.29% VSS at 5.5 and 3.3 mW per macro.
* ``power``: 211.4 mW at TT on the workload run, 192.1 mW of it in the
  macros (release 1.1: 192.5 mW in all, run 013).
* ``bench``, ``coverage``, ``mutants``: 16 of 16 items at 908 ps; 99.7% of
  lines and branches; 30 of 30 mutants and 19 of 20 in control (the
  survivor is mutant 105, as in releases 1.0 and 1.1).
* ``drc``, ``lvs``, ``routing``, ``equiv``, ``gatesim``: passed (0 DRC
  violations, 0 router violations, 0 opens or shorts).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - port timing against the neighbours' 350 ps
     - pass; worst input setup +40.5 ps at SS (``dsc_len[13]``), worst hold
       +11.4 ps at FF (``exp_data[47]``); bad case fails
   * - clock report
     - miss: insertion 350.4 ps at SS (limit 350) at
       ``u_topk/g_group[3].g_entry[3].hash_q[24]``, skew 84.1 ps (limit 80)
       from the SRAMs' earliest at 266.4 ps; port registers 310.0 to
       337.4 ps, SRAM lead 46.5 ps; bad case fails
   * - views
     - pass; ``clk_core`` at 908 ps in ``mbd_func.sdc``; the three bad
       cases fail, the new one on the SDC's period
   * - model check
     - pass, every port group within 2.5 ps of flat timing; both bad cases
       fail
   * - floorplan on the final layout
     - pass, 53.9% cell utilization, 17 chains
   * - hold buffers, SLVT
     - 3.48% of the cell area, 3.23% of the cells; bad cases fail
   * - scan shift, reset
     - 17 of 17 chains; reset simulation passes; the four scan and two reset
       bad cases fail with their texts
   * - views against release 1.1's
     - ``scripts/compare_views`` against the working tree's release 1.1
       views (``build/mbd_eco1/views``): the same abstract, 510 pins; the
       arcs move by up to -193.4 ps at SS (the ``scan_out[15]`` transition)
       and -64.4 ps at FF, as a new implementation's do; the moved-pin bad
       case fails

Run time and CI
---------------

The flow took about 83 minutes (above), the sign-off run 19 minutes at
``-j 8`` and the project checks 23 minutes on the copy, so the grade's whole
``make signoff-1100mhz`` takes a little over two hours, inside the four
planned. CI with the grade's bench, its extra seeds and its placement beside
release 1.0's ran from a fresh clone at commit 6650df4 (``.ci/run``, empty
home) in 13 min 52 s: 5 of 5 steps passed, release 1.0's flow steps in
831 s and the grade's in 790 s. The grade's detailed route was running on
the same machine at the time, so CI alone is likely faster.

Causes and what follows
-----------------------

The slew miss comes from leaving out release 1.0's ECO stage, which
repaired on the extracted layout. Repair with 15% in hand aims at 272 ps on
estimated parasitics, and extraction put the net at 317.7 ps at SS and
328.6 ps at FF. The grade's flow now repairs slew with 25% in hand (commit
ec8ee34). The slew on estimated parasitics of these pins was not read.

The clock misses are the latest gated leaf of the topk table's group 3,
348.5 ps at the tree stage and 350.4 ps routed, and the SRAMs' lead,
built at 44 ps and routed at 46.5 ps, which together span 84.1 ps. Release
1.0 met both after its ECO stage routed the whole layout again (345.5 and
75.6 ps, run 011). Scheduling the table group clock gates (the plan's third
lever) is the fix that the plan names; it was not tried here.

Setup met at 908 ps with no clock scheduling and no RTL change, so no path
class needs the RTL change that the plan keeps in reserve. The worst path
is the class the plan expected, the table group clock gate enable.
