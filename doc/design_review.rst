MBD design review
=================

The plan was read against the requirements alone by readers who had no part
in it, working concrete cases through the pipeline, the limits and the
budgets. Each fault below was shown by a failing case and then fixed in the
plan, and each has a test or a run that covers it. R1 to R10 come from the
first reading, S1 to S3 from a second reading of the plan, and D1 onwards are
faults that we found while writing the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - With ``DECIM`` 63 a queue crosses in a sweep that decimation drops. No
       ring write happens, so the freeze pointer names a slot written up to
       504 cycles away and the crossing is in no exported sample.
     - Every sweep is written into the slot at the pointer, and the pointer
       moves only after a kept sweep. The trigger forces its sweep to be kept
       and restarts the decimation phase.
     - Bench ``test=decimation``: a crossing at each sweep phase and row
       position with ``DECIM`` 63; the trigger sample holds the row.
   * - R2
     - medium
     - ``DECIM`` 63 with ``POST`` 0 froze at once on a skipped sweep, and
       ``DECIM`` 0 with ``POST`` 0 mixed rows of two sweeps 128 samples
       apart in the trigger slot.
     - The ring freezes only at the end of a kept sweep. ``POST`` counts kept
       samples after the trigger sample, and the header carries the trigger
       row.
     - Bench ``test=decimation``: ``DECIM`` 0 and 63 against ``POST`` 0 and
       127, triggers in kept and skipped sweeps.
   * - R3
     - medium
     - An arm landing on row 5 let rows 0 to 4 of the slot keep old
       contents, yet the slot was exported.
     - The window starts on the next row 0 at stage 4, and a slot is a sample
       only once a whole sweep, all eight row indices, is written into it.
     - Bench ``test=arm_phase``: an arm at each row phase with idle cycles
       and a row out of sequence; garbage written before the arm never
       appears. Four-state run: no X on ``exp_data``.
   * - R4
     - high
     - A core reset during a write's wait returned OKAY for a write that
       never landed, and a core reset just after the acknowledge cleared the
       read data before the fab side took it.
     - The AHB state is reset by ``ahb_hresetn`` alone. The fab side sees
       the core reset through its own synchronizer, ends a pending transfer
       with ERROR and follows the acknowledge toggle meanwhile. The holding
       register has no reset.
     - Bench ``test=reset_core``: a core reset in every core and fab cycle
       of a read and a write round trip; responses, read data and register
       contents against the model.
   * - R5
     - high
     - With a synchronizer on the AHB reset, a write in the first cycle after
       the release was lost but answered OKAY.
     - ``ahb_hresetn`` is the clk_fab synchronous reset as it stands, timed
       as a north input.
     - Bench ``test=reset_fab``: a write and then a read in the first cycle
       after each release.
   * - R6
     - high
     - Table entries behind their own clock gates never saw the reset and
       were exported with random counts.
     - Valid bits on the free-running clock with the reset, invalid entries
       export as zero, gated registers carry no reset.
     - Four-state simulation after reset; bench ``test=table``: a window
       right after reset shows only entries made by descriptors.
   * - R7
     - medium
     - With the skid buffer as the only credit, a ring read of four cycles
       gave two beats every four cycles.
     - A return FIFO with a credit of 8 ahead of the skid buffer.
     - Workload run: ``FIGURE export_beats_per_kcycle``; bench
       ``test=backpressure`` with random ``exp_ready``.
   * - R8
     - high
     - A clock gate per table entry left gated branches that the tree did
       not balance, and the SRAM hold offset on top of flop skew exceeded
       80 ps.
     - Gates for groups of eight entries, every branch balanced below the
       taps, and the SRAM pins 35 to 50 ps ahead of the flop mean, the
       upper end from the skew budget (first 35 to 40 ps; no SRAM path
       binds it, run 010).
     - Clock report per sink class at SS and FF and the hold-buffer share,
       both project scripts on the final layout. Run 011: skew 75.6 ps at
       SS and 56.8 ps at FF over flops and SRAM pins, hold buffers 3.48%,
       SRAM pins 43.1 ps ahead at SS.
   * - R9
     - medium
     - The south strip was 68 to 78% full after growth, with 19 um under the
       band in no region.
     - The strip takes all 68 um below the band, export included, and each
       region is sized for about 60%.
     - Trial placement: density per region, recorded in runs/.
   * - R10
     - medium
     - The sketch macros draw 10.7 W/mm\ :sup:`2` but the dense mesh covered
       only the ring band.
     - The dense mesh covers every macro, and the drop is read at each
       macro's supply pins.
     - Sign-off ``ir``. Run 007 read 2.27% at a sketch macro under one or
       two M5 straps; with M5 at 2.7 um and M8 and M9 at 10.8 um run 008
       read 1.13% on VDD and 1.92% on VSS, and with the core grid's rail
       vias under the ring band run 010 read 1.13% and 1.18%.
   * - S1
     - medium
     - The tree may land at 250 ps while the neighbours are built to 350 ps.
       An ``exp_data`` flop then launches a new beat that reaches the pin
       before the neighbour's capture edge, and the check against our own
       mean arrival passes.
     - The port registers' clock arrival is kept between 300 and 350 ps at
       SS, the port paths are timed again with the neighbours' edge (350 ps
       at SS, 350 ps times our FF to SS insertion ratio at FF), and the
       flow gives the outputs 58 ps of hold margin (row D7).
     - ``scripts/port_timing`` and ``scripts/clock_report`` on the final
       layout. Run 010: 67 outputs missed hold at FF by up to 11.9 ps
       against 238.4 ps, and 42 port registers arrived from 292.2 ps at SS.
       Run 011: every port path meets setup and
       hold at both corners (worst hold +8.7 ps at FF on ``irq``), and the
       port registers arrive at 307.7 to 341.4 ps at SS (row D8).
   * - S2
     - high
     - A core reset alone cleared the core's request detector while the fab
       toggle stayed 1, so the last write (an arm, say) was repeated on
       release. A fab reset one cycle after a request let the core sample
       address and data while they were being reset.
     - Both edge detectors take the synchronized toggle at every edge and
       carry no reset, and the toggles are reset only while each side sees
       the other in reset. The request address, direction and data
       registers carry no reset and change only when a transfer is taken.
     - Bench ``test=reset_core`` and ``test=reset_fab``: a write followed by
       a reset of each domain alone, with registers read back, and a fab
       reset in each cycle of a write.
   * - S3
     - high
     - A trigger on row 2 followed by a restarted sweep: one rule kept the
       trigger sweep, the other counted the slot only after rows 0 to 7, so
       the trigger row was overwritten for up to 64 sweeps.
     - A broken trigger sweep is closed as the trigger sample. The header
       carries its row mask, and rows outside the mask export as zero.
     - Bench ``test=broken_sweep``.
   * - D1
     - high
     - With the request and acknowledge toggles reset by their own domain
       alone, a fab reset changes the toggle while the core may see that
       change a cycle before it sees the reset, since the two synchronizers
       can resolve a cycle apart, and a request is performed that nobody
       sent. With no reset at all, the toggles are unknown after power-up.
     - The toggles are reset only while each side sees the other in reset,
       which power-up always gives, and the detectors carry no reset.
     - Bench ``test=reset_both`` and ``test=reset_ahb``; the four-state
       reset simulation (``scripts/reset_sim``).
   * - D2
     - medium
     - The end of the frame took ``exp_ready`` from the east pin straight
       to the trigger state in the west column, 44 ps short at placement.
     - The export registers the last handshake, and the state becomes done
       one edge later.
     - Every bench run compares the state through ``STATUS`` and ``irq``;
       placement run 003.
   * - D3
     - medium
     - With ``POST`` 0, a row that breaks the trigger sweep closes the
       trigger sample and freezes the ring at once. Writing that row into
       the next slot would overwrite the oldest exported sample when 128
       samples are valid.
     - The row is not written, and the interface document says so.
     - Bench ``test=broken_sweep``: a full ring with ``POST`` 0 whose
       trigger sweep is broken, and the oldest sample checked intact.
   * - D4
     - high
     - The topk tree's first level masked every count with its valid bit
       ahead of six 32-bit compares, so one valid flop drove 53 loads in
       front of the compares, and run 008 missed setup by 24.1 ps there.
     - The compares take the raw counts and the valid bits join at their
       ends, with the same keys, ties and replacement.
     - ``scripts/topk_equiv`` proves the table equal to the frozen one; run
       010: setup +13.6 ps.
   * - D5
     - medium
     - The rail on the edge of the macro grid's halo under each ring macro
       got no vias to M5, so a clock buffer in that row read 1.92% of VSS
       drop in run 008.
     - The core grid keeps only 0.27 um from the macros in y.
     - Sign-off ``ir``, run 010: 1.18% on VSS.
   * - D6
     - medium
     - The ECO's detailed routing laid new wires over the whole layout: the
       routed database kept every net's guides, and parasitics extracted in
       the same session left the router with 851,063 violations.
     - Extraction runs in a session of its own, kept nets lose their guides,
       and nets whose guides cross a new cell are routed again.
     - Run 009's experiments and run 010's ECO (542 nets routed again, DRC
       0 at sign-off). With 192 new cells in run 011 the same routing of
       the changed and crowded nets ended at 2,197 router violations, so
       the ECO now lays every signal net again from its guides.
   * - D7
     - medium
     - The flow's output hold margin (36 ps) was the distance from our
       port-register mean at FF to the neighbours' edge, but an output's
       hold check counts from its reference register's early arrival, 14 to
       20 ps before the mean; run 010 missed hold at FF on 67 outputs by up
       to 11.9 ps against the neighbours' edge.
     - 58 ps, from the reference registers' early arrivals at FF (183.4 and
       188.2 ps in run 010) to the neighbours' 238.4 ps, with 3 ps over.
     - ``scripts/port_timing`` on the final layout; run 011: worst output hold at FF +10.3 ps (``exp_last``) and +8.7 ps
       (``irq``) against 238.7 ps.
   * - D8
     - medium
     - The tree stage judged the port registers' arrival on placement
       parasitics, which put the leaf of ``u_dsc/count_hash`` 36 ps later
       than routing did (328.6 against 292.2 ps in run 010); 42 port
       registers ended under the 300 ps floor.
     - The ECO reads the arrivals on the extracted layout and puts a clock
       buffer in front of the port registers of each leaf under 306 ps.
     - ``scripts/clock_report`` on the final layout; run 011: 160 port registers on 18 leaves lifted, port
       registers at 307.7 to 341.4 ps at SS.
   * - D9
     - medium
     - ``write_timing_model`` analyses the late side only, so the boundary
       model gave each output its late clock-to-output, and output hold at
       the top read up to 23.5 ps optimistic (run 010).
     - An early model per corner beside the late one, with each
       clock-to-output arc at the output's early arrival; the top reads
       the late one with ``-max`` and the early one with ``-min``.
     - ``scripts/model_check`` with a bad case that holds the late arcs in
       the early model; run 011: every port group within 2.1 ps of flat timing.
   * - D10
     - high
     - Rows that cover all queues every 8 rows in another order than 0 to 7
       (0, 2, 4, 6, 1, 3, 5, 7, say) never formed a whole sweep. The trigger
       was granted, and the block then stayed in post-trigger with one
       valid sample and sent no frame.
     - A sweep is a run of rows with different indices. A row whose index
       the run holds breaks it, and the row that fills the index mask ends
       it as a whole sweep.
     - Bench ``test=broken_sweep``, which ends with the row order test:
       three fixed orders other than 0 to 7 and a change of order within a
       window, at ``POST`` 0, 3 and 127 and ``DECIM`` 0 to 2, frames against
       the model and against the rule.
   * - D11
     - high
     - An AHB reset asserted just after a core reset ended: the fab side,
       still seeing the core in reset, cleared the request toggle, and the
       core saw the change one cycle before its own copy of the AHB reset
       and performed the last write again. 0.95 ns of wire on the pin's way
       to its ``clk_core`` synchronizer was enough. The acknowledge toggle
       had the mirror case at a core reset that starts as an AHB reset ends.
     - The fab side clears the request toggle only from the third
       ``clk_fab`` edge of the AHB reset, and the core clears the
       acknowledge toggle only after six cycles of core reset, so the other
       side always sees the reset first (wire up to 1 ns, a first stage a
       cycle late).
     - ``make ahb-reset-race``: the bridge with delays on each reset's way
       to its synchronizers and a late first stage, with a bad case for
       each wait.
   * - D12
     - medium
     - The first global route took a 3-pin trunk net of the register tree
       123 um round the channel between the SRAM rows (62 um by its pins'
       spanning tree), which the tree stage, on placement parasitics, could
       not see, and the ECO stage lays every net again from the same
       guides: its 333 flops came 28 ps late, and the clock report missed
       at 373.0 ps of insertion and 106.3 ps of skew at SS (run 019).
     - The global-route stage gives each trunk net whose route runs 10 um
       or more over its spanning tree a direct route of its own. A trim
       stage then makes the earliest SRAM clusters later by Vt swaps of
       buffers with one load while the skew is over 78 ps.
     - ``scripts/clock_report`` on the final layout: passes on release
       1.0.1 (run 021), 347.6 ps of insertion and 77.7 ps of skew at SS
       after two trim swaps.
   * - D13
     - high
     - Release 1.1's change ORed the re-arm into the CTRL.ARM command net
       that ``eco/locate.py`` finds. Release 1.0.1's netlist builds the
       trigger's next state from that net and, beside it, from the command
       gate's own inputs in one OR3 (``_67171_``), so on release 1.1.1 the
       state stayed done after a done cycle with ``AUTO_ARM`` set (run 022).
       The same run's equivalence check also read 12 bits of
       ``u_lanes.profile`` as different and 132 ``u_lanes`` registers as
       unpaired: synthesis grouped that array into 4 words of 12 bits in
       the released netlist and 2 of 24 in the patched one, so one register
       name stood for another lane's bit.
     - ``eco/locate.py`` also lists every gate that reads all the command
       gate's inputs and depends on them only through the command, and
       ``eco/eco1.tcl`` ties those pins to the patched command.
       ``eco/check_change.py`` compares the placed ECO netlist with the
       patched synthesis on every point that ``AUTO_ARM`` or
       ``LAST_FRAME`` reaches and stops the stage on a difference.
       ``eco/align_names.py`` gives the patched synthesis the released
       register names, which sign-off's equivalence check reads.
     - ``eco/check_change.py`` on release 1.1.1's placed ECO: 166 points,
       none differ; on a patch of the command net alone
       (``eco1-check-change-bad``) ``u_trigger/state[2]`` differs on 182
       of 4,096 vectors (run 023). Sign-off on release 1.1.1's final layout:
       gatesim 24 of 24, equiv and rtl 6 of 6 (run 023).
   * - D14
     - medium
     - The ECO hung eight new flops on the clk_core leaf ``net10508`` of
       release 1.0.1's layout, four of them 7 to 19 um from its released
       sinks; the leaf's wire grew from 66 to 94 um and its clock slew at
       TT from 40 to 73.2 ps (run 022).
     - ``eco/eco1.tcl`` foresees each changed leaf's slew from its routed
       slew, scaled by its placement estimate with and without the new
       flops, and holds it to the worst routed slew of the released leaves
       (59.1 ps at SS); the furthest new flop of a leaf over it goes to the
       nearest other leaf.
     - On release 1.1.1 the rule foresaw 79.2 ps for ``net10508`` with
       eight flops and moved all eight; the 17 changed leaves foresee 30.3
       to 40.8 ps (run 023). Sign-off's clock check on the final layout:
       16 of 16, worst slew at TT 57.7 ps on a released leaf (run 023).

Release 1.1
-----------

The plan for continuous capture was read once before it was written up
(P1 to P3). After the interface document and the plan had their release 1.1
sections, a reader who had no part in the change worked cases through them
cycle by cycle (C1 to C6). Cases that found no fault included a
``CTRL.ARM``, ``CTRL.DISARM`` or ``CONFIG`` write landing in the done
cycle, a read of ``LAST_FRAME`` in the cycle of its load, descriptors still
in D0 to D5 at a re-arm (clearing starts at least 57 cycles after the last
counter and table writes of the frame) and the frame count at its wrap.

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - P1
     - high
     - With ``AUTO_ARM`` set, the re-arm clears ``LOG_INFO`` in the cycle
       after done, before any handler runs, and the frame header carries
       the log count but not the dropped count. A log count of 512 cannot
       tell a full log from an overflow, so every frame's losses were
       unreadable.
     - ``LAST_FRAME`` (0x020) is loaded at the edge into done with the
       frame's dropped count and the number of frames ended since the core
       reset, so one read pairs a frame with its losses.
     - Bench ``test=workload``: five frames in continuous capture, each
       checked against the model, ``LAST_FRAME`` read after each (508
       dropped for each full-log frame); ``test=sketch``: a saturated
       count of 65,535.
   * - P2
     - medium
     - New bench runs for continuous capture would pass the bench's twelve
       runs, and driving the frame count through its wrap takes 65,536
       frames of at least 203 cycles, over 13 million cycles, far past
       the bench's 40 s.
     - The cases are folded into the workload and register runs, and the
       wrap is proved formally on the patched register file from any start
       value.
     - Sign-off's design check (twelve runs, 3.1 s of bench time);
       ``make frame-count-proof``: basecase and induction pass on four
       assertions, and a count that saturates at 0xFFFF fails
       (``frame-count-proof-bad``).
   * - P3
     - medium
     - CI ran coverage and mutants on the frozen RTL only, so the patched
       RTL, past freeze, had no coverage or mutant check on landing.
     - CI also runs ``signoff run signoff/mbd_eco1.toml --only
       lock,design,bench,coverage,mutants`` on the patched copy.
     - CI's function check of the patched copy; coverage 99.7% of lines and
       99.7% of branches, mutants 30 of 30 and 19 of 20 in control.
   * - C1
     - high
     - At the shortest spacing (``POST`` 0, a trigger on a row 0 whose
       sweep the next row breaks, a 65-beat frame) the next done cycle
       comes 203 cycles after a done cycle, so a handler has about 200 ns
       to read ``LAST_FRAME`` before it is overwritten. The interface gave
       no spacing at all.
     - The interface gives the minimum spacing, 138 + *N* cycles for an
       *N*-beat frame, and says that a later read loses that frame's
       dropped count while the frame number shows how many frames were
       missed. ``LAST_FRAME`` stays a per-frame register, as the change
       asks.
     - Bench ``test=registers``: two frames at the shortest spacing.
   * - C2
     - medium
     - A handler that reads ``LAST_FRAME`` and then clears
       ``IRQ_STATUS.export_done`` loses the interrupt of a frame that ends
       between the two accesses, and with it that frame's count.
     - The interface fixes the order: clear first, then read. An event
       wins over a clear, so a frame that ends after the clear raises
       ``irq`` again.
     - Bench ``test=registers``: a done cycle aimed between the clear and
       the read, in both orders.
   * - C3
     - medium
     - With ``AUTO_ARM`` set, a ``CTRL.DISARM`` that lands while frozen or
       in the done cycle has no effect and the re-arm follows, so the
       order disarm, then ``AUTO_ARM`` 0 can leave the block armed.
     - The interface gives the stop sequence, ``AUTO_ARM`` 0 and then
       ``CTRL.DISARM``, with its outcome in each state.
     - Bench ``test=registers``: both orders, the first write landing in a
       frozen cycle, in the done cycle and in the cycle after.
   * - C4
     - medium
     - A core reset during an export ends the frame without ``exp_last``,
       clears ``AUTO_ARM`` and stops capture with no event that software
       sees, and with continuous capture an export runs most of the time.
     - The interface and the integration notes require the stream's
       receiver to be reset with ``rst_core_n``, and say that software
       finds ``AUTO_ARM`` at 0 and the frame number restarted.
     - Bench ``test=registers``: a core reset during an export with
       ``AUTO_ARM`` set; ``CONFIG``, ``LAST_FRAME`` and ``STATUS`` read 0
       and the frame count restarts at 1.
   * - C5
     - high
     - The ECO as first planned had no repair: on the placed ECO, with the
       released parasitics on kept nets, the path from ``ev_done`` to
       ``last_frame[31]`` read -38.7 ps and 75 pins of new cells were over
       the 320 ps slew limit, an x1 inverter driving about 200 um.
     - Every released net that the change reads feeds it through a buffer
       placed beside its driver. The new nets are repaired for slew, setup
       (8 ps) and hold (5 ps) with every released net held, and the
       repairs' buffers go to free sites by the same rule as the change.
     - ``eco/eco1.tcl``'s timing report: no violation through a new cell;
       ``signoff/mbd_eco1.toml`` slack, electrical and clocks.
   * - C6
     - low
     - Release 1.0 never said how unlisted ``CONFIG`` bits are written, so
       a driver that sets bit 15 starts continuous capture on release 1.1.
     - The interface requires 0 in the bits that the map does not list.
     - Bench ``test=registers``: read-back of ``CONFIG`` with every bit
       written.

Release 1.2: the 1.1 GHz grade
------------------------------

G1 to G5 are the faults found in the grade's first plan, before any of its
work, and G6 the one found by its clean pass. Also found sound then: the crossing bound stays at 1,000 ps, which two
``clk_core`` edges after the toggle (1,816 ps) still cover; the port registers
sat within 22.1 ps of their mean in run 011, inside the 45 ps that sign-off's
clocks check allows at 908 ps; setup into the SRAMs falls from +207.1 to
about +116 ps, so the skew limit still sets the upper end of the SRAM lead
window; the drop scales to about 1.30% with the macro power at 1.1 times;
and the floorplan's area guard allows 17.5% more synthesized cell area.

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - G1
     - high
     - At 0.909 ns the bench rounded the 454.5 ps half period to 455 ps while
       its edge test took the time modulo 909 ps, so rows and descriptors
       went out every other cycle and four runs failed on correct RTL. At
       0.908 and 0.900 ns requests aimed at the done cycle landed a cycle
       late, since they were timed for the 1 ns grid, and the ``clk_fab``
       offset kept the two clocks' edges apart only on that grid.
     - Both clocks run on whole-picosecond half periods, and the edge test
       and the cycle in which a transfer lands are computed from them. The
       ``clk_fab`` offset stays off the common step of the two clocks'
       edges, and the disarm sweep aims its disarm at the grant and freeze
       edges. The bench is then locked before any RTL change for the grade.
     - Run 015: at 1.0 ns both releases pass every run, each run makes at
       least as many checks as before, coverage, mutants and the ten bench
       variants are unchanged; at 908 ps every run passes with sign-off's
       seeds (``signoff/mbd_1100mhz.toml`` in CI) and with seeds 101 to 108
       (``scripts/bench_seeds`` in CI).
   * - G2
     - high
     - The worst port setup against the neighbours' 350 ps edge was +77.0 ps
       on ``dsc_queue[5]`` (run 011), about -15 ps at 908 ps, while sign-off
       and the flow count from our mean arrival about 31 ps earlier and would
       pass it.
     - The grade's flow constraints add the 31 ps to every ``clk_core``
       input budget (plan, section on the grade's port paths). Placing the
       descriptor registers at the south pins or clocking them later is
       kept in hand.
     - ``scripts/port_timing`` on the grade's final layout, every port at or
       above zero at SS and FF (runs 016 and 017; worst input +29.5 ps at SS
       in run 017).
   * - G3
     - high
     - The frozen common constraints file sources the frozen 1,000 ps clocks
       file from its own folder, the frozen views setup reads the frozen
       mode files by name, and a copied scan file would give 40% of 908 ps
       against the shared configuration's 0.4 ns.
     - The grade has its own constraint set (``constraints_1100mhz/``), flow
       configuration and views setup (``flow_1100mhz/``), the project's
       checks take the mode files as an argument, and
       ``signoff/mbd_1100mhz.toml`` gives the scan budgets as 40% of the
       period.
     - CI's early sign-off of the grade (its sdc check, 21 of 21 items on
       run 016's placement); ``scripts/views`` fails on a hand-off SDC whose
       ``clk_core`` period is not the grade's (``views-bad`` with
       ``tests/cases/views_sdc_period.py``).
   * - G4
     - medium
     - Release 1.0's layout took 7,213 s (run 011) and release 1.1's ECO about
       930 s, so a third full layout in one ``make signoff`` does not fit a
       six-hour session, and two detailed routes side by side need about
       25 GB each.
     - ``make signoff`` keeps releases 1.0 and 1.1, and ``make
       signoff-1100mhz`` builds and signs off the grade alone, with release
       1.0's floorplan for the pin comparison. CI runs the grade's placement
       beside release 1.0's. The grade first left out a second full
       detailed route, and after G6 its repair stage routes the whole layout
       again.
     - The wall time of each step in runs 016 and 017 (``make
       signoff-1100mhz`` from an empty build folder in 129 minutes), and
       CI's time from fresh clones (13 min 25 s alone on the machine, 13 min
       52 s and 17 min 13 s beside the grade's detailed route).
   * - G5
     - medium
     - The capture window is fixed in cycles (1,024 to 65,536), so at 908 ps
       it spans 0.93 to 59.5 us, not the 1 to about 65 us given for 1.0 GHz.
     - The specification states the window in cycles, and the integration
       notes give it in microseconds for each grade.
     - Bench ``test=decimation`` at ``DECIM`` 63 (unchanged), at 908 ps in
       the grade's sign-off.
   * - G6
     - high
     - Without a repair after detailed routing, the grade's hold and setup
       rest on global route's estimates. Run 017 missed hold by 4.4 ps at FF
       on a scan hop that global route read at +16.8 ps, and kept +3.4 ps of
       setup, because the ungated register tree routed 16 ps earlier than
       estimated and the table group branches only 5 to 7 ps earlier.
     - A repair stage on the extracted layout (``make grade-repair``) with
       slew at 25%, setup at 10 ps and hold at 5 ps, followed by a detailed
       route of every signal net. Routing only the changed and nearby nets
       around held wires stopped on the held nets' restored guides in two
       of five trials.
     - Run 018, trials on run 017's routed database: trial 4 reads
       ``SIGNOFF PASS mbd_1100mhz`` with setup +13.1 ps and hold +0.6 ps.
       The clean run of the grade at one commit is still to come.
