Run 014: the 1.1 GHz grade's trial at 908 ps
============================================

Run 014 synthesized and placed release 1.1's RTL (the patched copy in
``build/mbd_1100mhz/src``) with ``clk_core`` at 908 ps and the frozen flow
settings changed only in period: the grade's clocks file and ``ABC_CLOCK_PERIOD_IN_PS``
908 (``make grade-place`` at commit b0580ec, with ``core_ports_flow.sdc`` not
yet read, 8 threads, in the working tree). It also timed release 1.0's placed
database at 908 ps with ``scripts/slack_classes``, to show where the 92 ps
fall before any repair for the new period.

Release 1.0's placement at 908 ps
---------------------------------

``scripts/slack_classes --db build/mbd/placed.odb --sdc constraints_1100mhz/mbd_func.sdc``
(setup at SS, functional mode, ideal clocks, placement parasitics):

::

    2078 endpoints below 0 ps at SS
    By endpoint unit                 < 0   < -25   < -50   < -92    worst
    u_topk                          1996    1555     682       0    -90.0
    u_sketch                          74      45      17       0    -79.7
    u_ring                             7       2       0       0    -32.5
    u_lanes                            1       0       0       0     -8.4
    By path class (start > end kind, clock)
    reg>reg clk_core                2031    1580     692       0    -90.0
    sram>reg clk_core                 43      18       4       0    -79.7
    reg>gate clk_core                  4       4       3       0    -77.7

The worst paths run from ``u_topk/entry_valid[4]`` into the count and hash
registers of ``g_group[0].g_entry[5]``, and from the sketch counters' SRAM
read data into ``u_sketch/sum4``. Four clock gate enables of the topk table
groups are below zero even with ideal clocks. No port path is below zero,
since the input budgets count from an ideal edge here.

The grade's trial placement
---------------------------

Synthesis: 46,876 cells, 19,649.7 um\ :sup:`2`, 51.2% of the frozen core
(release 1.0: 47,162 cells, 51.3%). Placement, before and after its setup
repair (``reports/place_timing_before_repair.rpt`` and ``place_timing.rpt``):

::

    worst slack max -86.1        (before repair)
    tns max -3579.8
    worst slack max -6.8         (after repair)
    tns max -31.2
    worst slack min -17.1
    slvt_pct 0.1 of 53045 cells

``scripts/slack_classes`` on the repaired placement read 14 endpoints below
zero: 11 in ``u_topk`` (worst -6.8 ps, ``count_q[0]`` of ``g_group[1].g_entry[0]``
into ``tree_level1[0][95]``), one in ``u_export`` (-3.8 ps) and two in
``u_sketch`` (-1.0 ps). Placed timing is within 1% of the period, so the
grade went on to the tree and global route (run 015).

.. list-table::
   :header-rows: 1

   * - placement at SS
     - release 1.0 (1,000 ps)
     - grade trial (908 ps)
   * - worst setup after repair
     - +2.0 ps
     - -6.8 ps
   * - endpoints below zero
     - 0
     - 14
   * - cells
     - 52,273
     - 53,045

The release 1.0 column is from ``place_timing.rpt`` and ``place_density.rpt``
of the working tree's release 1.0 build folder, whose placement is also the
database timed above. The budget drawn from
these figures is in the plan's section on the grade. Not done in this run:
the slack histogram before the placement repair by class (the session on the
global placement database stopped on an unclocked endpoint, and the script was
mended after the database had been overwritten).
