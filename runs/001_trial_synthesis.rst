Trial synthesis and the table size
==================================

The first synthesis of the full RTL, with the flow's settings (SS Liberty,
LVT and RVT, SLVT barred, no adder map, ``-noabc``, DFFHQx4 barred so flops
map to DFFHQN), gave 47,228 standard cells at the planned 32 table entries,
about 2,800 cells short of the planned 50,000. Each table entry costs about
500 cells, so we synthesized the same RTL at 36 to 40 entries, each in its own
build folder, and read ``synth_cells.rpt``.

.. list-table::
   :header-rows: 1

   * - ``TOP_ENTRIES``
     - standard cells
     - standard-cell area (um2)
   * - 32
     - 47,228
     - 5,861.8
   * - 36
     - 49,401
     - 6,166.3
   * - 37
     - 49,528
     - 6,213.7
   * - 38
     - 51,131
     - 6,357.7
   * - 39
     - 51,429
     - 6,390.5
   * - 40
     - 51,432
     - 6,418.2

The count does not grow evenly with the entries, because the table is gated
in groups of eight and the minimum tree regroups at some sizes. 37 entries
gave the count nearest to 50,000 (472 below), so ``TOP_ENTRIES`` went to 37.
The macros add 13,763.9 um2 in every case.

The trial placement at 37 entries then missed setup by 102 ps on the table's
hash compare (see the placement record), and moving that compare one stage
earlier added about 1,250 cells. We synthesized again:

.. list-table::
   :header-rows: 1

   * - ``TOP_ENTRIES``
     - standard cells
     - standard-cell area (um2)
   * - 36
     - 49,896
     - 6,231.5
   * - 37
     - 50,777
     - 6,347.1

So ``TOP_ENTRIES`` went to 36, 104 cells below 50,000.

The placement at 36 entries then missed by 81 ps on the first stage of the
candidate's minimum tree, which held two 32-bit compares in a row. That stage
now compares all six pairs of its four inputs side by side. Each 32-bit
comparator maps to over a hundred cells without ABC, so an entry now costs
about 1,000 cells, and we synthesized once more:

.. list-table::
   :header-rows: 1

   * - ``TOP_ENTRIES``
     - standard cells
   * - 32
     - 49,904
   * - 33
     - 50,694
   * - 34
     - 51,829
   * - 35
     - 52,298
   * - 36
     - 53,315

``TOP_ENTRIES`` is therefore 32, the planned size, 96 cells below 50,000.
