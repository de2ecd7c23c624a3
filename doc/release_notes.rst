MBD release notes
=================

The microburst detector (``mbd``) is hardened flat in ASAP7 as one level, so
sign-off's timing is the flat timing of the whole block. The outline was
fixed at the RTL freeze (commit b2fc736) and every release keeps it: die
250.614 x 156.600 um (39,246 um\ :sup:`2`), core 248.454 x 154.440 um. Each
release below is signed off by a ``SIGNOFF PASS`` of the machine's
``signoff`` command, and every figure names the run that measured it.

Release 1.0
-----------

Release 1.0 is the frozen RTL with one change. Run 008's setup miss led us to
rebuild the topk tree's first level to compare raw counts (commit 5eeabb3),
and ``scripts/topk_equiv`` proves the new table equal to the frozen one.

The release is declared on run 011, ``make signoff SIGNOFF_ARGS=--record``
from a clean clone. It ran synthesis to detailed routing at commit 435a3a3,
then the ECO stage, the final stage, the sign-off run, the views and every
project check at commit cdb24cf. With the clone brought to commit a88275e,
which empties the pending list and keeps the run's record, ``signoff run
signoff/mbd.toml --release`` on the same layout read::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS mbd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Run 013 built release 1.0 again from an empty build folder, read ``SIGNOFF
PASS mbd: 28 passed`` with the lock check passed this time, and gave run
011's figures again exactly. The views for integration are built by ``make
views`` (and ``make signoff``) from the final layout and are not committed.
The MBD integration notes describe them.

.. figure:: layout.png
   :width: 100%

   Final layout of run 011, drawn by ``scripts/layout_picture.py``. Standard
   cells are coloured by unit (the units of numbered gates are estimated from
   their nets), the clock tree and repair buffers are grey, and the 22 macros
   and the pin groups on each edge are shown. The ring band of 16 macros
   fills the north-east with its four slice channels, the west column holds
   the ingest, lanes and registers, and the south strip holds the topk
   table, the sketch and log macro pairs and the export.

What changed since run 010
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 010's release run read ``SIGNOFF PASS``, but the project's own checks
left four misses. We fixed each at its cause (the MBD design review, rows D7
to D9, R8 and S1):

* The flow's output hold margin is now 58 ps, counted from the reference
  register's early arrival at FF as the hold check counts it. It was 36 ps
  counted from the mean.
* The ECO stage lifts every port register that the extracted layout puts
  under 306 ps, because the tree stage's placement parasitics put some leaves
  up to 36 ps too late. Run 011 lifted 160 registers on 18 leaves.
* The SRAM lead window is now 35 to 50 ps. No SRAM path binds the old upper
  end of 40 ps (run 010 had +207.1 ps of setup into the SRAMs and +134.8 ps
  of hold from them at SS), and the 80 ps skew limit does.
* The views hold an early timing model beside ``write_timing_model``'s late
  one, and the model check counts the reset inputs' clock arrival as a model
  does.

.. list-table:: Run 010 against run 011
   :header-rows: 1

   * - figure
     - run 010
     - run 011
   * - worst port hold at FF against the neighbours' edge
     - -11.9 ps
     - +8.7 ps
   * - port registers at SS
     - 292.2 to 339.0 ps
     - 307.7 to 341.4 ps
   * - SRAM lead at SS
     - 42.2 ps
     - 43.1 ps
   * - boundary models against flat timing
     - up to 23.5 ps (outputs' hold), 284 ps (resets)
     - within 2.1 ps
   * - setup at SS, hold at FF
     - +13.6 ps, +2.7 ps
     - +14.4 ps, +3.1 ps

Clock arrival
~~~~~~~~~~~~~

Run 011's clock arrival by sink class, late analysis with the SDC's derates,
in the functional mode (shift mode is the same):

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - class
     - sinks
     - min (ps)
     - mean (ps)
     - max (ps)
   * - SS
     - clk_core
     - flops
     - 6,942
     - 286.4
     - 319.3
     - 345.5
   * - SS
     - clk_core
     - SRAM clock pins
     - 26
     - 269.9
     - 276.2
     - 282.4
   * - SS
     - clk_fab
     - flops
     - 90
     - 314.2
     - 316.0
     - 317.4
   * - FF
     - clk_core
     - flops
     - 6,942
     - 194.9
     - 215.9
     - 235.6
   * - FF
     - clk_core
     - SRAM clock pins
     - 26
     - 178.8
     - 184.8
     - 193.7
   * - FF
     - clk_fab
     - flops
     - 90
     - 204.6
     - 206.4
     - 207.8

Noticed and left alone
~~~~~~~~~~~~~~~~~~~~~~

* With the port lifts the ECO stage adds 192 cells, and routing only the
  changed nets around them ended at 2,197 router violations in run 011. So
  the ECO stage now routes the whole layout again from its guides, which took
  3,011 s against 1,734 s in run 010. It is a second detailed route, not an
  incremental ECO, and it is kept as it is.
* That second route put a flop that is no port register at 286.4 ps, so skew
  at SS rose from 71.7 ps to 75.6 ps of the 80 ps limit (run 011).
* Hold at FF is +3.1 ps (run 011, run 008 read +2.9 ps).
* The synthesized count (47,162 in run 011) is 5.7% under the estimate of
  50,000, and ``TOP_ENTRIES`` was not moved after the topk change.
* ASAP7 has no antenna rules and no LVS deck, so sign-off marks antenna as
  not applicable and traces the metal to the cells' pins in place of LVS.

The surviving mutant
~~~~~~~~~~~~~~~~~~~~

One mutant survives sign-off's mutation check (run 011 and run 013). Mutant
105 forces the write enable of the export's second last-beat tag,
``tag_last[1]``, to 1, so the tag keeps loading ``tag_last[0]`` while the
core reset is asserted.

``make mutant-proof`` (``scripts/mutant_proof``) proves with SymbiYosys that
it never reaches a port. A miter runs the design's ``mbd_export`` and the
mutant from unrelated states on the same inputs and holds the first core
reset for 19 ``clk_core`` cycles. That is the specification's minimum of
20 ns less one edge of sampling uncertainty, counted through the
synchronizer. The miter then requires every output to be equal from then on. With
invariants that relate the two copies, k-induction passes in one step and
the base case in 30 cycles, both with every later reset held for 19 cycles
and with later resets of a single cycle. A first reset of a single cycle does
show a difference, but only in the read-address outputs, which have no
reset, and the design against itself shows the same difference. ``make
mutant-proof-bad`` must see two bad miters fail. The proof passed in run 013.

Release 1.1
-----------

Release 1.1 adds continuous capture (the MBD interface document, section on
continuous capture). ``CONFIG.AUTO_ARM`` re-arms a window whose export has
ended, ``LAST_FRAME`` pairs each frame's number with its dropped descriptors,
and ``ID.version`` reads 2. Nothing changes at the ports, in the frame or in
any latency.

It is made as an ECO on release 1.0's final layout with the frozen design
untouched. ``rtl/``, ``constraints/`` and ``flow/`` stay equal to commit
3b94680, and the change lives in ``eco/`` (the MBD design plan, section on
release 1.1). ``make eco1`` applies the RTL, model and bench patches to a
copy under ``build/mbd_eco1/src``, synthesizes the patched RTL with the
frozen synthesis, synthesizes the change on its own, and runs the ECO scripts
on ``build/mbd/results/6_final.odb``. ``signoff/mbd_eco1.toml`` signs it off
on the same limits, with the released database as its frozen start.

Run 013's ``make signoff SIGNOFF_ARGS=--record`` in a clean clone built
release 1.1 at commit 825b5ab and read ``SIGNOFF PASS mbd_eco1: 29 passed``,
with lock, frozen and goals included. Every project check on the ECO's
layout and its bad cases passed. The release is declared on that layout. In
the same clone at 825b5ab, ``signoff run signoff/mbd_eco1.toml --release``
read::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS mbd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI on a fresh clone of commit 1cef51f passed with the function checks of both
configurations (3 passed, 0 failed).

Release 1.0's margins
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 uses a little of release 1.0's thin clock margins but takes none
past its limit. Hold and setup stay within 0.02 ps of release 1.0's.

.. list-table:: Release 1.0 (run 011) against release 1.1 (run 013)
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
   * - clock slew at TT
     - 60 ps
     - 58.0 ps
     - 58.1 ps
   * - hold at FF
     - >= 0
     - +3.108 ps
     - +3.127 ps
   * - setup at SS
     - >= 0
     - +14.424 ps
     - +14.417 ps
   * - worst port hold at FF against the neighbours' edge
     - >= 0
     - +8.7 ps
     - +8.9 ps

``make compare-views-eco1`` found the abstract equal to release 1.0's (510
pins). The largest arc moves were +9.7 ps at SS on the clock-to-output of
``scan_out[14]`` and -8.3 ps at FF on the setup of ``rst_core_n`` (run 013).

How the incremental routing works
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Kept nets are held on their released wires. ``eco/fix_kept.py`` copies each
kept net's wire into special wiring of the same net, which the router's track
assignment and workers see as fixed, and ``eco/eco1_route.tcl`` takes the
net's own wire off while the router runs and puts it back after. Run 012
stalled because track assignment does not see the wires of ordinary nets. It
put new nets on tracks that kept wires used, and the router could not move
them where its workers joined them (the MBD design plan, section on
routing). In run 013 the routing of release 1.1 held 51,788 nets, routed 418
and went from 643 violations to 0 in four passes.

Noticed and left alone
~~~~~~~~~~~~~~~~~~~~~~

* The farthest new flop is 14.6 um from its leaf's nearest sink (run 013).
  The rule moves a flop to the free site nearest that sink, and the nearer
  sites were taken or crossed by kept M2 wires.
* The router does not check a held wire against a cell, so a conflict
  between a new cell and a kept wire is seen only by sign-off's routing and
  DRC checks, which passed in run 013. For that reason the placement rules
  keep new cells off kept M1 wires and 150 nm away from the ends of kept M2
  wires.
* ``eco/eco1_route.tcl`` compares each net's wire with the released one
  without the patches' coordinates. Sign-off's ``nets_rerouted`` (413 in run
  013) is the figure of record, and the script counted the same 413.
* The chain that takes the 33 new flops grows from 434 to 467 flops.
* The mutant proof's auxiliary invariants fit only mutant 105.
* The bench checks the frame-spacing formula only for 65-beat frames.

Not done
~~~~~~~~

* Run 013's clean clone ran release 1.0's part of ``make signoff`` at commit
  5698fff and built release 1.1 at 825b5ab within the same run. The clone did
  not run ``make signoff`` again from its start at one commit.
* Trials of the routing with every net's guides kept were stopped at their
  stall, so their end is not known.

Releases 1.0.1 and 1.1.1
------------------------

Releases 1.0.1 and 1.1.1 are releases 1.0 and 1.1 with two defects mended,
laid out again from the mended RTL. Both are signed off.
Nothing changes at the ports, in the registers (``ID.version`` stays 1 and
2), in the frame or in any latency.

* Rows in any order. The ring followed a sweep only in the order 0 to 7, so
  rows that covered all queues every 8 rows in another order never formed a
  sample, and a triggered window stayed in post-trigger with one valid
  sample. A sweep is now a run of rows with different indices, whole when it
  holds all eight (the MBD interface document, section Arming, sweeps and
  samples, and the MBD design review, row D10).
* The AHB reset after a core reset. An AHB reset asserted in the few ns after
  a core reset ended could clear the request toggle before the core saw that
  reset, and the core performed the last register write again: a repeated
  ``CTRL.ARM`` arms a freshly reset block, and a repeated ``MAP`` or
  ``THRESH`` write restores a value that the reset cleared. Each side now
  changes its toggle in a reset only once the other side is sure to see the
  reset (the MBD interface document, section Resets, and the MBD design
  review, row D11). The minimum reset length stays 20 ns.

Release 1.1.1 is made, like release 1.1, by the ECO in ``eco/`` on release
1.0.1's layout, so no ECO script or patch of release 1.1 falls out of use.
Run 019 records the tests of both mends.

Release 1.0.1's first layout (run 019) missed the clock report's insertion
and skew. The first global route had detoured one trunk net of the register
tree, and neither the tree stage nor the frozen ECO stage sees such a
detour (the MBD design review, row D12). Its flow therefore has two stages
more than release 1.0's, both outside the frozen scripts: the global-route
stage ends with a direct route of each detoured trunk clock net, and a trim
stage after the ECO makes the earliest SRAM clusters later by Vt swaps while
the skew is over 78 ps. Run 020 records the cause and a trial of both mends.

Run 021 laid release 1.0.1 out with those stages. It reads ``SIGNOFF PASS
mbd: 28 passed`` with setup +12.0 ps at SS and hold +1.3 ps at FF, the
release run reads ``SIGNOFF PASS mbd: 29 passed`` with the record compared,
and its clock report reads 347.6 ps of insertion and 77.7 ps of skew at SS
after two trim swaps. Every project check passed on it. The README's table
gives its figures, and the run record gives the commits and the steps.

Release 1.1.1's first layout (run 022) failed sign-off on two faults of the
ECO itself on release 1.0.1's netlist and layout (the MBD design review,
rows D13 and D14):

* The re-arm of ``CONFIG.AUTO_ARM`` did not reach the trigger state. The
  change ORed it into the CTRL.ARM command net, and release 1.0.1's netlist
  also forms the command from that net's inputs inside an OR3 of the state
  logic. The ECO now ties that gate's pins to the patched command too, and
  a check compares the placed ECO with the patched synthesis before routing.
  The equivalence check also read one array's registers as unpaired, since
  synthesis names them by word and grouped the words differently in the
  two netlists; it now reads the patched synthesis with the released names.
* One clock leaf took eight new flops and read 73.2 ps of clock slew at TT
  (limit 60). The ECO now foresees each changed leaf's slew from its routed
  slew and holds it to the worst released leaf's, moving flops to other
  leaves while one is over.

Run 023 built release 1.1.1 again with both mends: ``SIGNOFF PASS
mbd_eco1: 29 passed``, setup +10.3 ps at SS and hold +1.9 ps at FF, 278
cells added and none moved, and every project check passed. Release 1.1.1
takes the place of release 1.1. The held-wire routing still stops on one
spacing marker at a VSS via, and ``eco/eco1_release.py`` lets go the held
nets around it before the second routing, which ends clean. Run 023's
record gives the figures.

Release 1.2 (1.1 GHz grade)
---------------------------

Release 1.2 is in progress. It implements release 1.1's function again from
synthesis with ``clk_core`` at 908 ps, held to release 1.0's outline and
pins, with its own constraint set (``constraints_1100mhz/``), flow
configuration and views setup (``flow_1100mhz/``) and sign-off
configuration (``signoff/mbd_1100mhz.toml``).

What changed so far:

* The testbench runs at any ``clk_core`` period (run 015). Both clocks
  toggle on whole-picosecond half periods, and the edge test and the aiming
  of requests at core cycles follow the actual periods. At 1.0 ns both
  releases pass with at least as many checks per run as before, and
  coverage, mutants and the bench variants are unchanged.
* The flow times the ``clk_core`` inputs from the neighbours' 350 ps edge,
  31 ps after our flop mean, and repairs slew with 25% in hand.
* After detailed routing, the flow repairs slew, setup and hold on the
  extracted layout and routes the whole layout again (``make
  grade-repair``). Routing only the changed nets around held wires was tried
  and stopped in two of five trials (run 018).
* The grade's views are written by release 1.0's session with the grade's
  mode files, through the grade's own ``::mbd::read_view_constraints``
  instead of a hook on Tcl's ``source``. The views of run 017's layout are
  byte for byte the same either way.

The trial (run 014) placed the function at 908 ps with the frozen settings
changed only in period and read -6.8 ps after the placement repair. The
first full pass (run 016) reached GDS with no RTL change: setup +12.9 ps at
SS, hold +2.7 ps at FF, 3.23% SLVT and 3.48% hold buffers. It missed signal
slew on 13 pins at FF (328.6 ps), the clock report's insertion (350.4 ps)
and skew (84.1 ps), and the run record. The clean pass (run 017), from an
empty build folder at one commit with the slew repaired at 25% in hand, met
all of those and every project check, with setup +3.4 ps, and missed hold
at FF by 4.4 ps on one scan hop. The loss from the tree stage was clock
skew that appears only on the extracted layout: the ungated register tree
routed 16 ps earlier than the tree stage estimated and the table group
branches 5 to 7 ps earlier. With the repair stage, a trial on run 017's
routed database (run 018, trial 4) reads ``SIGNOFF PASS mbd_1100mhz`` with
setup +13.1 ps and hold +0.6 ps at FF. The release runs at one commit are
still to come.

Noticed and left alone so far:

* At 908 ps a ``clk_fab`` edge can come 1 ps from a ``clk_core`` edge in the
  bench. That holds in zero-delay simulation, but no gate-level simulation
  with delays was run at that period.
* With more seeds the ``arm_phase`` run sometimes misses one of the eight
  row phases within its windows (about 1 seed in 1,000 at 1.0 ns as well),
  which predates the bench change.
* The random run has no directed check of its own and relies on the model
  comparison.
* Hold at FF is +0.6 ps in trial 4, on the scan input ``scan_in[9]``, so the
  second route took 4.4 ps of the repair's 5 ps margin there.
