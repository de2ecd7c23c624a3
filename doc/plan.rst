MBD design plan
===============

The microburst detector (MBD) sits beside the traffic manager of one packet
pipe. Every cycle it takes one occupancy row of 16 queues and one packet
descriptor. It keeps a rising and falling hysteresis bit for each of the 128
egress queues, and when a queue first crosses its rising threshold after an
arm, it keeps recording for a programmed number of samples, freezes a ring of
up to 128 samples of all queues, and sends the ring, a table of the flows
that filled the triggered queue and a log of that queue's descriptors to the
telemetry DMA. The block is hardened flat in ASAP7 as one level, ``mbd``, at
1.0 GHz at the SS corner (0.63 V, 100 C). What is seen at the ports and
registers is specified in the MBD interface document. This page covers how
the block is built.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - ``mbd_ingest``
     - Registers the 260 input bits (stage 0) and carries the row down a
       delay line to the ring.
   * - ``mbd_lanes``, ``mbd_hysteresis``
     - Sixteen compare lanes. Stage 1 reads each lane's profile from the
       128 x 3-bit map, stage 2 its thresholds and trigger enable, stage 3
       compares and updates the row's 16 hysteresis bits in the same cycle.
   * - ``mbd_trigger``
     - Stage 4: the arm state machine, the round-robin arbiter and the
       freeze pointer, all updated at the same edge.
   * - ``mbd_ring``
     - The sample ring (16 single-port 256x64 macros), the sample pointer,
       sweep tracking with the trigger row mask, decimation, and the read
       channel to the export.
   * - ``mbd_dsc``, ``mbd_sketch``
     - Descriptor stages D0 to D4: queue match, four hash indices, the
       read-add-write of four counters in two-port 128x64 macros with
       forwarding.
   * - ``mbd_topk``
     - The contributor table in flops, updated in D5, with a three-stage
       minimum tree for the replacement candidate. The hash is compared with
       the entries in D4, and the entry that the previous descriptor loads
       at the same edge is corrected in D5 by one compare.
   * - ``mbd_flowlog``
     - The first 512 counted descriptors of a window, in two 256x64 macros.
   * - ``mbd_export``
     - Issues the frame's reads under a credit of 8 into a return FIFO and a
       two-entry skid buffer.
   * - ``mbd_ahb``, ``mbd_regs``
     - The AHB-Lite slave on ``clk_fab``, the toggle handshake into
       ``clk_core``, and the register file in ``clk_core``.
   * - wrappers
     - ``mbd_sram_sp`` (fakeram_256x64), ``mbd_sram_tp``
       (fakeregfile_128x64), ``mbd_clock_gate`` (ICGx1 with its test enable
       on ``scan_en``) and ``mbd_sync`` (two flops).

The row path is five stages deep. A row on the pins in cycle *c* is at stage
*k* in cycle *c*\ +\ *k*, and its decision and its ring write both happen at
edge *c*\ +5. That meets the 5-cycle decision limit with no stage to spare, so
a stage added for timing anywhere in the row path must be taken out elsewhere
in it. The last delay stage of the row data is the macro input register in
the ring's slice channels, where it also serves as the repeater for the
256-bit fan-out.

The one loop in the row path is between consecutive rows: the write address
of row *k*\ +1 is registered at the edge at which row *k* is decided, and it
depends on that decision (a trigger on the row that makes its sweep whole
forces the sweep to be kept and moves the pointer). The pointer logic therefore works on the next state of
the sweep tracker, and we keep the arbiter output off that path by using the
OR of the eligible crossings, which already decides whether a trigger
happens.

The descriptor path is D0 (register), D1 (match and hash), D2 (read address
and the forwarding compares, registered), D3 (half select, forwarding mux and
the 32-bit add), D4 (write back with the half-word mask) and D5 (table
update). D3 holds the macro clock-to-output (about 240 ps with the 10%
derate), two 2:1 muxes and one adder, which leaves room at 1 ns. The counters
are written four cycles after the descriptor is sampled, one cycle inside the
5-cycle limit.

The table's D5 cycle holds only the hit, the free-entry search and the load
enables. Its 32 hash compares run in D4 against the table as it stands, and
the one entry that the previous descriptor loads at the same edge is
corrected by comparing the two descriptors' hashes. The first stage of the
candidate's minimum tree compares all six pairs of its four inputs side by
side, because two compares in a row from a gated count flop did not fit in
1 ns at placement. Each 32-bit comparator is over a hundred cells, so an
entry costs about 1,000 cells. With 32 entries the trial synthesis (run 001)
gave 50,190 cells. After the topk tree change the synthesis of run 011 gave
47,162 cells, and its final layout holds 50,195 with the tree, the repairs
and the port buffers.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - derivation
   * - ring
     - 128 slots x 8 rows x 256 bits = 1,024 rows of 256 bits in 16 macros
       of 256 x 64
   * - window
     - 128 samples x 8 cycles = 1,024 cycles (1.0 us) at ``DECIM`` 0, and
       64 times that (65.5 us) at ``DECIM`` 63
   * - sketch
     - 4 rows x 256 counters x 32 bits = 4 macros of 128 words x 64 bits
   * - counter range
     - a window of 128 x 8 x 64 = 65,536 cycles at 16,383 bytes a cycle is
       1.07 x 10\ :sup:`9`, below 2\ :sup:`32`
   * - full frame
     - 1 + 128 x 32 + 32 + 512 = 4,641 beats, 4.6 us at one beat a cycle
   * - export credit
     - a beat reaches the port 6 cycles after its issue and frees its credit
       one cycle after its handshake, so 7 beats are in flight at full rate;
       the credit of 8 covers that with one to spare
   * - macro area
     - 18 x 702.2 um\ :sup:`2` + 4 x 280.9 um\ :sup:`2` = 13,764 um\ :sup:`2`
   * - core cycle
     - 1,000 ps less 30 ps of uncertainty, 5% derate and a flop's
       clock-to-output and setup leaves about 850 ps of logic and wire

Setup and hold margins by stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage repairs with the margin that the layout has been seen to lose
between that stage and sign-off, measured on the paths that lost it. In run
008 the worst functional path stood at +5.6 ps after placement and +0.06 ps
after the tree, and sign-off read -24.1 ps on the extracted layout. The path
was the topk valid bit into the first tree level, whose 53-load net grew
longer in routing than placement had estimated. The loss from the tree stage
to sign-off was therefore 24.2 ps, and the repairs after the tree and at
global route keep 25 ps of setup margin. The ECO stage repairs on the
extracted layout itself, whose slack in run 008 equalled sign-off's
(-24.1 ps both), so it keeps 8 ps for the nets that it adds and routes again.

With these margins, run 010 read +25.1 ps after the tree, +20.4 ps at global
route and +6.7 ps on the extracted routed layout, so routing took 13.7 ps and
the whole way from the tree 18.4 ps, within the 25 ps kept. The ECO stage
then repaired hold on the extracted layout and sign-off read +13.6 ps of
setup. Run 011 read the same +25.1, +20.4 and +5.3 ps up to the extracted
routed layout; after its ECO, which routed the whole layout again, sign-off
read +14.4 ps.

Hold repair after the tree keeps 10 ps, since run 008's extracted layout read
about 7 ps less hold at FF than the tree stage had estimated (+9.3 ps after
the tree, +2.9 ps at sign-off). A larger hold margin put delay cells on nets
that setup paths share. The ECO stage keeps 5 ps on the extracted layout.

Clocks and resets
-----------------

``clk_core`` is one tree from its pin near the middle of the north edge,
with a trunk on M7 down to the middle of the die and taps per region. Below
the taps the tree builder balances every branch, gated ones included. The
clock gates sit at group level (one for eight table entries, one for a group
of configuration registers), so the tree sees a few dozen gates that it can
balance. The ring macros' clock pins meet in four clusters at the middle of
the ring band.

Insertion must stay at most 350 ps to every flop and SRAM clock pin, with
skew at most 80 ps over both together. Every SRAM input needs about 50 ps of
hold, so the SRAM clock pins are scheduled early: 35 ps at least ahead of the
flop mean at SS. The first plan also capped the lead at 40 ps, its share of
the skew budget with the flops kept within 35 ps of each other and 5 ps of
margin. No SRAM path binds that cap. In run 010, with a lead of 42.2 ps at SS
(30.8 ps at FF), setup into the SRAMs had 207.1 ps to spare at SS, hold from
them 134.8 ps at SS and 141.8 ps at FF, setup from them 45.4 ps at SS, and
hold into them 6.6 ps at FF, which a longer lead only improves. What binds
is the skew: the latest flops stood 24.4 ps above the flop mean, so a lead
of 50 ps keeps the skew within 80 ps less 5 ps of margin. The window is
therefore 35 to 50 ps at SS. The tree stage builds the lead on placement
parasitics and aims at 44 ps with each SRAM cluster within 2 ps, because
routing took 6.9 ps of it in run 008 (40 ps built, 33.1 ps routed) and 2.2
ps in run 010 (44 ps built, 42.2 ps routed). The rest of the hold margin
comes from delay cells, and the hold buffers must stay under 10% of the
standard-cell area.

The neighbours on every edge are built to 350 ps of insertion. Our port
registers are timed against their own mean arrival, so a tree that lands
well below 350 ps would launch outputs early into a neighbour that captures
late. The port registers' arrival must therefore lie between 300 and 350 ps
at SS, and ``scripts/port_timing`` times the port paths again with the
neighbours' edge.

The neighbours give their insertion at SS only, so the FF figure comes from
our own ``clk_core`` tree, which is built from the same buffers and wires: 350
ps times our insertion at FF over our insertion at SS, each the latest edge at
a flop or SRAM clock pin. In run 008 that is 350 x 237.5 / 345.0 = 240.9 ps.
The script measures both insertions on the layout that it checks, keeps the
SDC's budgets, and moves only the edge that they count from, from our mean
arrival at the port registers to 350 ps at SS and 240.9 ps at FF.

On run 008 every port path met these edges at SS, but at FF 55 ``exp_data``
outputs missed hold by up to 10.0 ps and the AHB outputs by up to 18.1 ps.
The output registers clock at 183 to 192 ps at FF and drive the pins through
an inverter and a buffer. Run 010 gave the ``exp`` and AHB outputs 36 ps of
flow hold margin, the distance from our port-register mean at FF to the
neighbours' edge, and still missed on 67 outputs by up to 11.9 ps. The
margin was short because an output's hold check counts from its reference
register's early arrival, not from the mean: at FF in run 010 that arrival
was 183.4 ps on ``clk_fab`` and 188.2 ps on ``clk_core``, 55.0 and 50.2 ps
before the neighbours' 238.4 ps. The flow's constraints now give these
outputs 58 ps of hold margin, 3 ps over the larger for a tree that comes out
a little earlier, and the flow's hold repair puts delay on those paths.

The tree stage judges every arrival on placement parasitics, and routing
moves some leaves much further than the mean: in run 010 the leaf of
``u_dsc/count_hash`` stood at 328.6 ps on the estimate and came out at
292.2 ps, against a mean loss of 17 ps, and 42 port registers ended under
the 300 ps floor. The ECO stage therefore reads each port register's arrival
on the extracted layout, and every leaf with port registers under 306 ps
(the floor and 6 ps for the rerouting that follows) gets a clock buffer in
front of those registers alone. On run 010's routed layout this lifted 162
registers on 18 leaves by 21 to 27 ps, to 316 to 330 ps, before repair. In
run 011 it lifted 160 registers on 18 leaves, and the port registers came out
at 307.7 to 341.4 ps at SS. With 192 new cells the ECO stage is a second
detailed route of the whole layout, not an incremental ECO: it lays every signal net
again from its guides (the MBD design review, row D6).

Routing can also make a branch late, which the tree stage cannot see. In
run 019 the first global route took the trunk net
``clknet_3_7_0_clk_core_regs``, whose three pins are 62 um apart by their
spanning tree, 123 um round the channel between the two SRAM rows. That put
28 ps more on each of its 333 flops, up to 373.0 ps at SS, and the skew to
106.3 ps. The ECO stage lays every net again from the same guides, so the
detour stays. The global-route stage therefore ends with
``flow/grt_clock.tcl``: each trunk net of the register and gate trees (every
load a buffer or a clock gate, the SRAM branch aside, since it is balanced
against the flop mean) whose route runs 10 um or more over its pins'
spanning tree is made anew, and the incremental global route lays it
directly. On the global-route database of release 1.0.1 that finds four
nets (the worst from 123.7 to 49.0 um), and the capture clock at
``u_topk/table_rd_data[38]`` comes 31.7 ps earlier on global-route
parasitics, at the tree's estimate.

A trim stage between the ECO and the final stage then reads the ECO's
layout extracted, in a session of its own, and brings the skew inside its
limit from the SRAM end if it is still over: while the latest flop stands
more than 78 ps (80 less 2) above the earliest SRAM clock pin, a buffer with
one load on that pin's cluster chain changes from SLVT to LVT. That keeps its
footprint, pins and wires, so the timing read after the swap is the
layout's. A swap stays only while setup out of and hold into the cluster's
SRAMs keep 2 ps and the SRAM lead stays at 35 ps or more.

On release 1.0.1's layout (run 021) the routed database read 346.2 ps of
insertion and 79.3 ps of skew at SS before the ECO; the trim stage swapped
two buffers and stopped at 77.7 ps, and the clock report on the final layout
read 347.6 ps and 77.7 ps, port registers 304.2 to 339.8 ps and an SRAM lead
of 47.5 ps. The trim stage moves only the SRAM end of the skew. The late end
has no such lever: the clock buffers are SLVT already, and taking a lift
buffer out of a late leaf makes it launch earlier into every flop outside
it, where the scan hops between the table groups' leaves have little hold
to spare (run 020).

``clk_fab`` is a small tree in the north-west corner. In shift mode both
clocks come from their pins at 100 MHz.

The core reset is ``rst_core_n`` through two flops, and the fab side is reset
directly by ``ahb_hresetn``, which AHB releases in step with ``clk_fab``.
Each domain also synchronizes the other's reset pin, so it can tell that the
other side is in reset. All registers use synchronous resets, because no
ASAP7 scan flop has an asynchronous one. The table's data flops sit behind
clock gates and carry no reset: each entry's valid bit is on the free-running
clock, and an invalid entry reads as zero. The gated configuration registers
do need their reset, so their gates' enables include it.

Scan
----

Full scan replaces every flop except the synchronizer stages with SDFH.
Its only output is QN, so each chain inverts at every stage. There are 16
chains on ``clk_core``, stitched by location, and one on ``clk_fab``, through
``scan_in[16:0]`` and ``scan_out[16:0]``. No chain mixes clocks, and none ends
on a synchronizer. The clock gates' test enable is ``scan_en``, and with
``test_mode`` high the internal resets come straight from the reset pins.

Floorplan
---------

The die is a rectangle of 1.6:1, sized for 52% starting utilization of the
synthesized area including the macros. The outline is fixed at RTL freeze,
and the floorplan stage stops if a later synthesis leaves 52% by more than two
points.

The RTL is frozen at commit b2fc736. Its synthesis in run 007 gave 50,435
standard cells of 6,196.6 um2 and 22 macros of 13,763.9 um2, 19,960.5 um2 in
all. At 52% this needs a core of 38,385 um2, so the core at 1.6:1 is
248.454 x 154.440 um (38,371 um2 on the row and track grid) and the die,
with a 1.08 um margin on each side, is 250.614 x 156.600 um (39,246 um2).
A later RTL change needs a reason from a report, a review or a failing test.
The one so far rebuilt the topk tree's first level after run 008's setup
miss. Its netlist in run 009 held 47,184 cells and, with the macros,
19,687.3 um2, 51.3% of the frozen core, and run 011's synthesis gave 47,162
cells at the same 51.3%.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - region
     - place
     - contents
   * - ring band
     - north and east core edges, about 197 x 86 um
     - two rows of eight ring macros around four 15 um slice channels; each
       channel serves the four macros of one slice, so its 64 write bits and
       four read words stay local
   * - west column
     - x 0 to 58 um, full height
     - the occupancy input flops at the west pins, the lanes, hysteresis,
       map and trigger; the AHB slave and registers in the north-west corner
   * - south strip
     - everything below the band, about 68 um high
     - the descriptor flops at the south pins, the four sketch macros as two
       facing pairs, the table, the two log macros as a facing pair, and the
       export in the south-east corner with its pins on the east edge below
       the band

In each channel the left macro faces east and the right macro faces west, so
both have their pins in the channel. North-row macros are R180 and MX and
south-row macros MY and R0, which puts the four clock pins of every channel at
the band's midline. The channels are 15 um wide because ASAP7 rows under
14 um beside a macro get no taps. The read words are muxed to 64 bits inside
each channel and merged on one AND-OR bus running east to the export.

Power
-----

M1 and M2 follow the rows, M5 to M7 form the block mesh, and M8 and M9 straps
bring power from the top, with the block's supply pins on M9. Signals use M1
to M7. The densest loads are the sketch pairs (3 mW on 281 um\ :sup:`2` each,
about 10.7 W/mm\ :sup:`2`) and the ring band (5 mW on 702 um\ :sup:`2` each), so
the dense mesh covers every macro. The static drop must stay within 2% on
each rail with every macro taken as active, and it is read at each macro's
supply pins as well as for each rail.

The macro grid keeps the core grid only 0.27 um away from the macros in y,
while cells keep the full 1.08 um halo. At the full halo, the rail on the
halo's edge under each ring macro got no vias to M5 along the whole band and
was fed sideways through M1 and M2, which put run 008's worst VSS drop
(1.92%) on a clock buffer in that row.

Release 1.1: continuous capture as an ECO
-----------------------------------------

Release 1.1 adds ``CONFIG.AUTO_ARM``, ``LAST_FRAME`` and ``ID.version`` 2
(the MBD interface document, section on continuous capture). The released
layout and its sources stay as they are. The RTL change is a patch to
``mbd_regs`` in ``eco/``, applied with the reference model's and the
testbench's patches to a copy of the sources under ``build/mbd_eco1/src``,
and the layout change is made on release 1.0's final database.

The netlist change
~~~~~~~~~~~~~~~~~~

The patch adds 33 registers (``cfg_auto_arm`` and the 32 bits of
``last_frame``) and three pieces of logic: the load of ``last_frame`` at the
edge at which the state goes from frozen to done, the re-arm, which ORs
``AUTO_ARM`` and state done into the ``CTRL.ARM`` command, and the read
data of ``LAST_FRAME``, ``CONFIG[15]`` and the new version. ``eco/change.sv``
holds exactly this logic as a module whose inputs are the QN outputs of the
released registers it reads (request address, direction and data bit 15, the
request detector, the reset synchronizers, the state, ``ev_done`` and the
dropped count) and two nets that it cuts open: the inverted ``CTRL.ARM``
command and the D input of each of the 32 holding-register bits. It is
synthesized on its own with the released netlist's libraries and exclusions
into 209 cells, 33 of them flops.

Synthesis left the command without a name, so ``eco/locate.py`` finds it by
its function: it evaluates the released netlist on random register values,
with request addresses drawn from the register map, and takes the one net
whose values equal the inverted command. The holding register's D nets are
found by the registers' names. Sign-off's equivalence check then compares the
final netlist with the patched RTL's own synthesis, register by register,
which proves the patch and the choice of net together.

Cells, sites, chains and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/eco1.tcl`` reads the released final database, removes the fill, and
creates the change's cells, with each flop made an SDFH scan flop named after
the patched RTL's register. Each released net that the change reads feeds it
through a buffer of its own (a tap, 40 in all), placed beside the net's
driver, and the ports are tapped ahead of their input buffers. The released
drivers, many of them x1 flops, then see one short load, and the change's
long wires have drivers that the repair can size. Without the taps the first
placement read -38.7 ps of setup and 75 pins over the slew limit (the MBD
design review, row C5).

Each new cell is aimed at the mean place of the cells that drive what it
reads and take what it drives, and a tap at its driver alone. Every released
cell is left where it is. A new cell takes the free site nearest its aim
that has no kept M1 wire over it and no kept M2 wire of a clock net or of a
net of more than six pins within 150 nm of it, and a kept M2 wire of a
smaller net within 150 nm of the cell costs as much as 2 um of distance.
Those smaller nets are then routed again. The 150 nm reach past a wire's end
is there because the scan flops' SE and SI pins are on M2: in a trial a kept
M2 wire that ended just beside one broke the end-of-line keep-out, and the
router does not check a held wire against a cell (see Routing). Large nets
are kept off, since a 44-pin scan-enable net routed again around a new cell
found one of its own pins closed in by kept wires (DRT-1231).

The new paths are repaired on placement parasitics for slew, setup (8 ps)
and hold (5 ps), the ECO margins of the plan, with every released net held.
A released cell that a repair sizes is set back to its own master, so it
stays in its place, and the repairs' buffers go to free sites by the same
rule, after which slew is repaired again.

Each new flop hangs on the nearest ``clk_core`` leaf that has room and no
clock gate on its way back to the port: under 32 sinks with the new ones,
and a latest sink at least 20 ps inside the 350 ps insertion limit. A flop
more than 5 um from that leaf's nearest sink moves to the free site nearest
that sink. Only those leaves are routed again. Both rules come from trials:
a test that looked only at the leaf's own driver hung LAST_FRAME flops below
the register map's clock gate, and the bench on the final netlist then read
the dropped count as 0; and flops up to 33 um from their leaves took a
leaf's clock slew to 61.4 ps at TT, over the 60 ps limit.

The new flops form one run, entered into the chain just ahead of the
released scan flop nearest to them, so only the net into that flop's scan
input changes and that chain grows by 33. The run goes leaf by leaf in the
order of the leaves' clock arrival (nearest neighbour first within a leaf),
in the direction whose worst hop, entry and exit included, captures least
later than it launches, since a nearest-neighbour run across leaves missed
hold at FF by 11.8 ps on a direct QN to SI hop. Their scan enable is a net
of its own, tapped from the ``scan_en`` port before its buffer. The scan
ports do not change.

Routing
~~~~~~~

Release 1.0's own ECO stage is a second detailed route of the whole layout,
not an incremental ECO: it finds the changed and crowded nets, then removes
the wires of every signal net and routes them all again from the first
global route's guides (3,011 s in run 011). It does so because routing only
the changed nets around its 192 new cells (160 port-register lifts and hold
buffers) ended at 2,197 router violations, 1,078 of them shorts on M2 and
M3, where new cells sat under kept wires and the router could not move those
wires. That stage is part of release 1.0 and is kept as it is.

The release 1.1 ECO routes incrementally. Global routing runs in incremental
mode over the edits. The nets that are routed again are every net of a new
cell or with other pins than before, and the kept nets whose M2 wires cross
a new cell (377 nets). Every other net keeps its released wires.

The cause of the earlier failures lay in how the router sees kept wires. A
kept net is an ordinary routed net, and the router's track assignment takes
only pins, blockages and special (supply) wiring as fixed shapes, not the
wires of ordinary nets. It therefore put the new nets' long M5 and M6 runs on
tracks that kept wires already used, and once its workers had joined the
runs at their borders on those tracks they could not move them: run 012's
violations repeated every 4 um along such runs, shorts of a new net with one
kept wire. Routing the named nets again, or their neighbours, only moved the
same conflict to other tracks.

So the ECO holds the kept nets on their released wires
(``eco/fix_kept.py``): each kept net is made a special net whose special
wiring copies its wire's shapes, segments, vias and the router's patches
(the patches read from a DEF of the block, checked against their count).
Its own wire is taken off the net while the router runs, and its guides are
set aside. Track assignment and the router then see every kept wire as a
fixed shape and route the new nets around them. The access-point catalog is
cleared before routing, since with the released cells' access points beside
new cells without any the router crashed in writing its own back. After
routing, each held net drops the copy, gets its own wire and guides back and
is an ordinary net again, and the script compares every net's wire with the
released one (``eco/eco1_route.tcl``). A held net that a remaining violation
names would be let go and routed again in a next round, and a pin that the
router can not reach (DRT-1231) has the nets of the cells within 1 um of it
routed again; neither was needed in run 013. The
frozen flow's final stage then makes the final database, its parasitics and
the GDS.

Release 1.2: the 1.1 GHz grade
------------------------------

Release 1.2 is release 1.1's function implemented again from synthesis with
``clk_core`` at 908 ps in the functional mode, a whole number of picoseconds
in each half period. It keeps release 1.0's outline, pins and macros, the
port budgets in picoseconds against neighbours that still build to 350 ps of
insertion, and every other target. Releases 1.0 and 1.1 stay frozen, so the
grade has files of its own beside theirs and its work folder is
``build/mbd_1100mhz``.

Constraints and flow
~~~~~~~~~~~~~~~~~~~~

The frozen common constraints file sources the frozen 1,000 ps clocks file
from its own folder, so the grade has a constraint set of its own in
``constraints_1100mhz/``. Its common file reads the grade's clocks and
release 1.0's other files in place (test pins, drivers, the fabric ports,
scan ports and crossings), whose budgets do not depend on the core period
or follow it (scan at 40% of the period). Two files are the grade's own:

* ``clocks.sdc`` is a copy of release 1.0's, since that file sets the period
  inside itself. It differs in two lines, the title and ``set core_period
  908`` in the functional and flow modes.
* ``core_ports_flow.sdc`` gives the flow its own view of the ``clk_core``
  ports, below. The functional and shift modes read release 1.0's port file.

``flow_1100mhz/config.mk`` includes the frozen configuration and overrides two
settings: ``MBD_SDC`` names the grade's flow constraints, and
``ABC_CLOCK_PERIOD_IN_PS`` is 908 so that synthesis maps for the grade's
period. The frozen view sessions read ``constraints/mbd_MODE.sdc`` by name
through ``::mbd::read_view_constraints``, so the grade's views setup
(``flow_1100mhz/views_setup.tcl``) defines that procedure again with the
grade's mode files. The frozen session script sources the frozen setup on
its first line, which would put release 1.0's procedure back, so the grade's
session (``flow_1100mhz/views.tcl``) runs that script's text with the one
line swapped, and stops if the line is not there exactly once. The views
made so from run 017's layout are byte for byte the ones made before with
the earlier hook on Tcl's ``source``. The project's clock report, port
timing and model check take the folder of the mode files or the views setup
as an argument. The views check fails on a hand-off SDC whose ``clk_core``
period is not the grade's.

The grade runs the frozen stages up to detailed routing, then its own repair
on the extracted layout (below) in place of release 1.0's ECO stage, then
the frozen final stage. Runs 016 and 017 left out any repair after routing
to save release 1.0's second full route (3,011 s in run 011). Run 016 then
missed signal slew on 13 pins at FF, so the grade's slew repair keeps 25% in
hand instead of 15%, and run 017 missed hold by 4.4 ps at FF on one scan hop
that global route had at +16.8 ps, which only a repair on the extracted
layout can see.

Repair on the extracted layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair stage (``make grade-repair``) extracts the routed database in a
session of its own with release 1.0's script, and repairs it on those
parasitics in the grade's flow constraints (``flow_1100mhz/repair.tcl``):
slew at the grade's 25% margin, setup at 10 ps and hold at 5 ps with the
kit's delay cells. Buffer removal and pin swaps are off, and only new and
resized cells move in legalization. The nets whose pins changed get new
guides from incremental global routing, and then every signal net loses its
wire and is routed again, the others on the first global route's guides.
Routing runs through release 1.1's script (``eco/eco1_route.tcl``) with no
net held, so its rounds route again any net that a remaining marker names.

This is release 1.0's second full route in a new form, and we chose it over
routing only the changed nets after five trials on run 017's routed
database (run 018). Release 1.1's held-wire routing keeps every other net on
its wires and routes the released ones around them. With the changed nets,
the nets with an M1 or M2 shape within 150 nm of a new cell and the small
nets on the cells that those reach (5,309 nets) it reached 0 markers and
sign-off read setup +8.2 and hold +2.0 ps. But with the slew margin at 25%
(55 new or moved cells, 9,948 nets) nine markers stayed between released and
held nets at the released nets' far pins, 8 um from any new cell. The
script's second round then lets those held nets go, and the router stopped
on their restored guides (DRT-0218), as it had in the first trial. That
script is release 1.1's and stays as it is. The full route has no held net
to let go, and it reached 0 markers in six passes.

The margins of 10 and 5 ps cover the second route, which the repair can
not see. In trial 4 the repair read +12.1 ps of setup and +5.2 ps of hold
and sign-off read +13.1 and +0.6 ps, the hold on the scan input
``scan_in[9]`` into a table group 0 flop. Slew keeps the grade's 25%, since
at 15% a 33-load net that routing lengthened by 5% ended 2% over the limit
at FF in trial 2. The stage took 4,043 s in trial 4, 20 minutes of them
beside another route, against 3,011 s for release 1.0's ECO stage in run
011.

Port paths against the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off counts the input budgets from the mean clock arrival at our own
registers, 319.3 ps at SS in release 1.0's layout (run 011), while the
neighbours launch from their own edge at 350 ps. At 1.0 GHz that difference
was hidden by the margin: the worst input against the neighbours' edge was
+77.0 ps on ``dsc_queue[5]`` (run 011), which is about -15 ps at 908 ps
while sign-off still passes it. The flow's constraints therefore add
31 ps to every ``clk_core`` input budget (``core_ports_flow.sdc``). The figure
is a constant, since the tree stage measures the mean on placement
parasitics, about 16 ps later than the routed tree. The outputs keep their
budgets because the neighbours capture after our mean, and the output hold
margin against the neighbours' edge (58 ps) is release 1.0's.
``scripts/port_timing`` times every port against the neighbours' edge on the
final layout.

Trial and budget
~~~~~~~~~~~~~~~~

The trial (run 014) synthesized and placed release 1.1's RTL with the frozen
settings changed only in period. Synthesis mapped for 908 ps gave 46,876
cells and 19,649.7 um\ :sup:`2` (51.2% of the frozen core, inside the floorplan's
2% guard). Release 1.0's own placed netlist, timed at 908 ps, shows where
the 92 ps fall (setup at SS, functional mode, ideal clocks, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - endpoints
     - below 0
     - below -25
     - below -50
     - below -92
     - worst (ps)
   * - ``u_topk``, table and count-compare tree
     - 1,996
     - 1,555
     - 682
     - 0
     - -90.0
   * - ``u_sketch``, SRAM read to the sums
     - 74
     - 45
     - 17
     - 0
     - -79.7
   * - ``u_ring``, from ``u_ingest``
     - 7
     - 2
     - 0
     - 0
     - -32.5
   * - ``u_lanes``
     - 1
     - 0
     - 0
     - 0
     - -8.4

Three of these are clock gate enables of the topk table groups (-77.7 ps),
which the ideal clocks hide: their check sits about 200 ps up the tree. The
trial's own placement read -86.1 ps before the placement repair and -6.8 ps
after it, with 14 endpoints below zero (11 in ``u_topk``) and 0.1% SLVT.
No port path is below zero with ideal clocks.

Each class therefore gets the same budget: every endpoint at +25 ps or more
after the tree and at global route on estimated parasitics, since release
1.0 lost 18 to 24 ps from the tree stage to the extracted layout (section
on margins above), and at or above zero at sign-off. The table group clock
gates carry the skew of their place in the tree, and the topk compare loses
about 40 ps to skew on its worst path, so their budgets are taken from the
tree stage's own report. The inputs carry the extra 31 ps above.

Levers
~~~~~~

The levers were judged in the plan's order at placement and after the tree:

1. SLVT. The flow's repair swaps threshold voltage before it sizes or
   buffers (RSZ's VT swap), so SLVT goes where the slack report puts it. The
   grade's first pass used 2.57% SLVT after the tree and 3.23% at global
   route (release 1.0: 1.81% and 2.01%), against 25%.
2. Synthesis and repair at 908 ps. ABC maps for 908 ps. The stage margins
   stay at 25 ps of setup and 10 ps of hold until the first pass measures
   its own loss from the tree to the extracted layout.
3. Clock scheduling of the topk leaves and table group gates. Not used. In
   the first pass the tree stage's repair brought the table group gate
   enables from -155 ps to the 25 ps margin (worst endpoint +24.7 ps). The
   skew that later cost the compare tree its margin appears only on the
   extracted layout (above), where the tree stage's estimates can not aim a
   schedule at it, and the repair on the extracted layout recovered it with
   one buffer and five resized cells.
4. Port paths: the flow constraints above.
5. RTL: none in this release so far.

The first full pass (run 016) confirmed the budget without levers 3 and 5.
Sign-off read +12.9 ps of setup at SS on the table group 3 clock gate's
enable, so the flow lost 11.8 ps from the tree stage to the extracted
layout, inside the 25 ps margin, and every input met the neighbours' edge
(+40.5 ps on ``dsc_len[13]``). The clock report missed insertion by 0.4 ps
and skew by 4.1 ps, at a gated leaf of the same table group, so the table
group clock gates are where lever 3 goes next. The clean pass (run 017),
with the slew margin below, met the clock targets (344.5 and 72.8 ps) but
lost 20.9 ps of setup from the tree stage (+3.4 ps at sign-off) and missed
hold at FF by 4.4 ps on one scan hop into a lifted leaf of table group 3,
which lost 14.4 ps from global route to the extracted layout against the
10 ps hold margin. So the grade needs a hold margin derived from that loss
or a hold repair on the extracted layout, and its setup margin after the
tree is used up to within a few picoseconds.

Hold at FF is repaired with the same 10 ps margin and the kit's shorter delay
cells. The first pass placed 3,009 hold buffers (3.18% of the cell area)
after the tree and 3,309 (3.48%) at global route, against release 1.0's 2,866
and 3,106.

Where the setup margin went
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/slack_stages`` times each endpoint at the tree stage (placement
parasitics with the tree's M5 clock wires), at global route (its own
estimates) and on the final layout (sign-off's SS parasitics), and splits
each path into launch and capture clock, check and data delay. On run 017's
databases, in the functional mode at SS, every class but one kept or gained
slack from the tree stage to the final layout (ps):

.. list-table::
   :header-rows: 1

   * - class
     - tree
     - global route
     - final
   * - ``u_topk``, register to register
     - +24.3
     - +21.3
     - +3.4
   * - ``u_topk``, into the table group gates
     - +28.4
     - +25.3
     - +31.7
   * - ``u_sketch``, SRAM read to register
     - +29.8
     - +25.9
     - +29.3
   * - ``u_sketch``, register to register
     - +46.2
     - +25.5
     - +40.3
   * - ``u_export``, register to register
     - +24.9
     - +34.0
     - +54.1
   * - ``u_ring``, register to register
     - +25.6
     - +26.9
     - +36.0
   * - ``u_lanes``, register to register
     - +26.9
     - +30.9
     - +41.3

The 20.9 ps compares two different paths. The tree stage's worst path (group
1 into ``tree_level1[0][94]``) lost nothing, while sign-off's worst (group 3
``count_q[1]`` into ``tree_level1[1][144]``) stood at +34.4 ps at the tree
stage and lost 31.0 ps. Of that, 18.7 ps is clock skew and 12.5 ps data
delay. The ungated register tree, which clocks ``tree_level1``, arrived
16.0 ps earlier on the extracted layout than the tree stage estimated, but
the gated table group branches only 5 to 7 ps earlier (group 3's lifted and
unlifted leaves alike), so every path from a table group into the compare
tree lost about 10 ps to skew on average. Global route read every branch 9
to 12 ps later than the tree stage, with only 2 to 3 ps between branches, so
the difference appears only at extraction. The lift buffers themselves moved
by under 1 ps.

The same difference cost the hold miss of run 017, seen the other way at FF.
The scan hops from the ungated tree into the table group leaves are a class
(276 hops, mean skew 26.6 ps, 95 over 30 ps), but all but three of those 95
carry a hold buffer of about 25 ps. The failing hop had the largest skew in
the class and no buffer, because global route overestimated its 51 um QN net
and read +16.8 ps. So the scan order stays as it is, and the repair on the
extracted layout buffers the few hops that extraction shows.

Run time
~~~~~~~~

The grade's flow ran synthesis to global route in about 30 minutes at 8
threads (synthesis 122 s, floorplan 137 s, placement 340 s, tree 714 s,
global route 448 s). Release 1.0's layout took 7,213 s in run 011, half of it
in its two full detailed routes, so the grade's one detailed route and final
stage are planned at about an hour, and its sign-off run, views and checks at
about an hour more. Run 017 measured it: ``make signoff-1100mhz`` from an
empty build folder took 129 minutes, 86 of them in the flow (52 in detailed
routing), under the four hours planned. The repair stage adds about an hour
(4,043 s in run 018's trial 4) and the bench variants at 908 ps 12 minutes,
so the grade's make takes a little over three hours. ``make signoff``
(releases 1.0 and 1.1) takes about four and a half. The two can share a
session if the grade starts about 90 minutes after release 1.0, so that no
two detailed routes run at once (about 24 GB each).
