# MBD: microburst detector

The microburst detector watches the 128 egress queues of one packet pipe of a
visibility switch. It takes one occupancy row of 16 queues and one packet
descriptor every cycle, keeps a rising and falling hysteresis bit for every
queue, and on the first rising crossing after an arm it freezes a ring of up to
128 samples of all queues, counts the flows that fed the triggered queue in a
count sketch and a top-contributor table, logs the queue's descriptors, and
streams all of it to the telemetry DMA. Control is an AHB-Lite slave on the
fabric clock. The block is hardened flat in ASAP7 at 1.0 GHz at the SS corner
(0.63 V, 100 C), with 22 SRAM macros.

![Routed layout](doc/layout.png)

The picture is the final layout of run 011, drawn by
`scripts/layout_picture.py`: standard cells by unit (the units of numbered
gates are estimated from their nets), clock tree and repair buffers in grey,
the 22 macros and the pin groups on each edge. The ring band of 16 macros
fills the north-east with its four slice channels, the west column holds the
ingest, lanes and registers, and the south strip the topk table, the sketch
and log macro pairs and the export.

## Targets and results

The block is one flat level, so sign-off's timing is the flat timing of the
whole block. The outline is fixed at the RTL freeze (commit b2fc736): die
250.614 x 156.600 um (39,246 um2), core 248.454 x 154.440 um. One RTL change
followed, with run 008's setup miss as its reason: the topk tree's first
level compares raw counts (commit 5eeabb3, proved equal to the frozen table
by `scripts/topk_equiv`). Figures come from run 011
(`runs/011_clean_signoff_every_step.rst`): `make signoff
SIGNOFF_ARGS=--record` from a clean clone, which ran synthesis to detailed
routing at commit 435a3a3 and the ECO stage, the final stage, the sign-off
run, the views and every project check at commit cdb24cf.

| target | limit | measured | source |
|---|---|---|---|
| standard cells | about 50,000 | 47,162 synthesized, 50,195 placed and routed | run 011 |
| SRAM macros | 22 | 22 (18 fakeram_256x64, 4 fakeregfile_128x64) | run 011 |
| `TOP_ENTRIES` | 16 to 48, nearest 50,000 cells | 32, chosen at trial synthesis | run 001 |
| setup at SS, clk_core 1.0 ns | >= 0 | +14.4 ps (func), +56.4 ps (shift) | run 011, sign-off `slack` |
| hold at SS and FF | >= 0 | +3.1 ps at FF | run 011, sign-off `slack` |
| row and descriptor throughput | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench, workload run |
| export throughput | near 1,000 beats per 1,000 cycles | 1,000 | bench, workload run |
| trigger decision and descriptor latency | within 5 cycles | 5 and 4 cycles, checked at the ports | bench, workload run |
| coverage | 90% of lines and branches | 99.7% and 99.7% | run 011, sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 100% and 95%; one survivor (see below) | run 011, sign-off `mutants` |
| outline | 1.6:1, die area fixed at freeze | 250.614 x 156.600 um (1.600:1), 39,246 um2; 51.3% starting utilization | run 011, sign-off `goals`, flow log |
| SLVT share | at most 25% of cells | 2.04% | run 011, `scripts/vt_share` |
| clock insertion and skew | 350 ps and 80 ps | 345.5 ps and 75.6 ps at SS over flops and SRAM pins, 235.6 and 56.8 ps at FF | run 011, `scripts/clock_report` |
| port registers at SS | 300 to 350 ps | 307.7 to 341.4 ps | run 011, `scripts/clock_report` |
| SRAM clock lead | 35 to 50 ps ahead of the flop mean at SS | 43.1 ps (31.1 ps at FF) | run 011, `scripts/clock_report` |
| port paths against the neighbours' 350 ps | >= 0 | worst setup +77.0 ps at SS, worst hold +8.7 ps at FF (`irq`) | run 011, `scripts/port_timing` |
| hold-buffer area | under 10% of cell area | 3.48% | run 011, `scripts/hold_buffers` |
| clock slew, signal slew | 60 ps at TT on clock pins, 320 ps | 58.0 ps on clock pins at TT; no pin over the signal limit | run 011, sign-off `clocks`, `electrical` |
| static IR drop | 2% per rail | 1.13% on VDD, 1.18% on VSS | run 011, sign-off `ir` |
| DRC, LVS | clean | 0 and clean (asap7 has no antenna rules or LVS deck; sign-off traced metal to the cells' pins) | run 011, sign-off `drc`, `lvs` |
| scan shift | every chain | 17 of 17 chains pass (433 or 434 flops on clk_core, 84 on clk_fab) | run 011, `scripts/scan_sim` |
| reset to known outputs | both resets, and each alone | pass | run 011, `scripts/reset_sim` |
| boundary models against flat timing | within 5 ps | every port group within 2.1 ps at SS and FF | run 011, `scripts/model_check` |
| power | | 192.2 mW at TT on the workload run (174.8 mW in the macros) | run 011, sign-off `power` |

Clock arrival per sink class, run 011, late analysis with the SDC's derates
(ps, functional mode; shift mode is the same):

| corner | clock | class | sinks | min | mean | max |
|---|---|---|---|---|---|---|
| SS | clk_core | flops | 6,942 | 286.4 | 319.3 | 345.5 |
| SS | clk_core | SRAM clock pins | 26 | 269.9 | 276.2 | 282.4 |
| SS | clk_fab | flops | 90 | 314.2 | 316.0 | 317.4 |
| FF | clk_core | flops | 6,942 | 194.9 | 215.9 | 235.6 |
| FF | clk_core | SRAM clock pins | 26 | 178.8 | 184.8 | 193.7 |
| FF | clk_fab | flops | 90 | 204.6 | 206.4 | 207.8 |

## Status

Both releases are signed off. Run 013 (`runs/013_eco1_clean_signoff.rst`)
was `make signoff SIGNOFF_ARGS=--record` in a clean clone with the locked
limits beside it: it built release 1.0 from an empty build folder and then
release 1.1 from its first stage, and read `SIGNOFF PASS mbd: 28 passed` and
`SIGNOFF PASS mbd_eco1: 29 passed`, each with the lock check passed. Every
project check and bad case of both releases passed, and the run ended with
`signoff: every step passed`. Release 1.0's figures in this README are run
011's, which run 013 gave again exactly; release 1.1's come from run 013 at
commit 825b5ab. `signoff/pending` is empty.

Release 1.0, as signed off in run 011:

Run 010's four project misses were fixed at their causes (review rows D7 to
D9, R8 and S1):

- The flow's output hold margin is 58 ps, counted from the reference
  register's early arrival at FF as the hold check counts it (it was 36 ps
  from the mean). Worst port hold at FF against the neighbours' edge: +8.7
  ps (was -11.9 ps).
- The ECO stage lifts the port registers that the extracted layout puts
  under 306 ps (160 registers on 18 leaves in run 011), since the tree
  stage's placement parasitics put some leaves up to 36 ps too late. Port
  registers: 307.7 to 341.4 ps at SS (were from 292.2 ps).
- The SRAM lead window is 35 to 50 ps: no SRAM path binds the old upper end
  of 40 ps (run 010: setup into the SRAMs +207.1 ps, hold from them +134.8
  ps at SS), the 80 ps skew does. Lead: 43.1 ps at SS.
- The views hold an early timing model beside `write_timing_model`'s late
  one, and the model check counts the reset inputs' clock arrival as a
  model does. Every port group is within 2.1 ps of flat timing.

Also noticed and left: with the port lifts the ECO adds 192 cells, and
routing only the changed nets ended at 2,197 router violations, so the ECO
now routes the whole layout again from its guides (3,011 s, against 1,734 s
in run 010). That second route put a flop that is no port register at
286.4 ps, so skew at SS rose from 71.7 to 75.6 ps of the 80 ps limit. Hold
at FF is +3.1 ps (run 008: +2.9 ps). The synthesized count (47,162) is 5.7%
under the estimate of 50,000, and `TOP_ENTRIES` was not moved after the topk
change.

The one surviving mutant (number 105) forces the write enable of the
export's second last-beat tag, `tag_last[1]`, to 1, so the tag keeps loading
`tag_last[0]` while the core reset is asserted. `make mutant-proof`
(`scripts/mutant_proof`) proves with SymbiYosys that it never reaches a port:
a miter runs the design's `mbd_export` and the mutant from unrelated states
on the same inputs, holds the first core reset for 19 `clk_core` cycles (the
interface's minimum of 20 ns less one edge of sampling uncertainty, counted
through the synchronizer), and requires every output to be equal from then
on. With invariants that relate the two copies, k-induction passes in one
step and the base case in 30 cycles, both with every later reset held for 19
cycles and with later resets of a single cycle. A first reset of a single
cycle does show a difference, but in the read-address outputs, which have no
reset, and the design against itself shows the same. `make mutant-proof-bad`
must see two bad miters fail.

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the integration notes
(`doc/integration.rst`), the RTL with the topk change, the reference model
and the testbench, the constraints by mode, the flow to GDS with the ECO
stage in the chain, the views (`make views`), and the project's checks, each
with bad cases that it rejects.

## Release 1.0

Declared on run 011. `signoff run signoff/mbd.toml --release` on run 011's
layout (the clone brought to commit a88275e, which empties the pending list
and keeps the run's record; the database is the one that `make signoff` built
at cdb24cf) reads `SIGNOFF PASS mbd: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`, with the record compared (19 of 19
figures). Every release 1.0 figure in this README and in
`doc/integration.rst` comes from that run; run 013 gave them again, with
the lock check passed this time. Signed off: every sign-off check and every project check
listed under Targets and results. Nothing stays open; what was noticed and
left is listed under Status. The views for integration are built by `make
views` (and `make signoff`) from the final layout and are not committed;
`doc/integration.rst` describes them.

## Release 1.1

Release 1.1 adds continuous capture: `CONFIG.AUTO_ARM` re-arms a window
whose export has ended, `LAST_FRAME` pairs each frame's number with its
dropped descriptors, and `ID.version` reads 2 (the MBD interface document,
section on continuous capture). Nothing changes at the ports, in the frame or
in any latency. It is made as an ECO on release 1.0's final layout, with the
frozen design untouched: `rtl/`, `constraints/` and `flow/` stay equal to
commit 3b94680, and the change lives in `eco/` (the MBD design plan, section
on release 1.1). `make eco1` applies the RTL, model and bench patches to a
copy under `build/mbd_eco1/src`, synthesizes the patched RTL with the frozen
synthesis, synthesizes the change on its own, and runs the ECO scripts on
`build/mbd/results/6_final.odb`. `signoff/mbd_eco1.toml` signs it off on the
same limits, with the released database as its frozen start.

| target | limit | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS | `SIGNOFF PASS mbd_eco1: 29 passed`, lock included | run 013 |
| bench, twelve runs within 40 s | pass | 16 of 16 items; workload run 14,233 cycles | run 013 |
| coverage | 90% of lines and branches | 99.7% and 99.7% | run 013 |
| mutants | 85% of 30, 70% of 20 in control | 100% and 95%; the survivor is mutant 105 of release 1.0, proved equivalent | run 013 |
| equivalence of the final netlist with the patched RTL's synthesis | pass | 6 of 6 items | run 013, sign-off `equiv` |
| bad register-file variants caught by the bench | every one | 10 of 10 (`make bench-variants`) | run 013 |
| frame count's wrap | proved from any start value | basecase and induction pass; a saturating count fails | run 013, `make frame-count-proof` |
| cells added | at most 418 | 273 (209 of the change, 33 of them flops; 40 taps; 24 repair buffers) | run 013, sign-off `frozen` |
| released cells moved or removed | 0 | 0 and 0 | run 013, sign-off `frozen` |
| nets routed again | at most 1,558 (3%) | 413 (360 changed, 53 kept nets beside new cells) | run 013, sign-off `frozen` |
| setup at SS / hold at FF | >= 0 | +14.4 ps / +3.1 ps (release 1.0: +14.4 / +3.1) | run 013 |
| clock slew at TT | 60 ps | 58.1 ps (release 1.0: 58.0) | run 013, sign-off `clocks` |
| clk_core insertion and skew at SS | 350 ps, 80 ps | 346.6 ps and 75.8 ps (release 1.0: 345.5 and 75.6); 236.5 and 57.0 ps at FF | run 013, `scripts/clock_report` |
| port registers at SS, SRAM lead | 300 to 350 ps, 35 to 50 ps | 308.8 to 342.5 ps, 43.6 ps | run 013, `scripts/clock_report` |
| port paths against the neighbours' 350 ps | >= 0 | worst setup +78.0 ps at SS, worst hold +8.9 ps at FF (`irq`) | run 013, `scripts/port_timing` |
| hold-buffer area, SLVT share | under 10%, at most 25% | 3.46%, 2.03% | run 013, `scripts/hold_buffers`, `scripts/vt_share` |
| scan shift | every chain, with the new flops | 17 of 17 chains pass; the chain that took the 33 new flops has 467 | run 013, `scripts/scan_sim` |
| reset to known outputs | both resets, and each alone | pass | run 013, `scripts/reset_sim` |
| boundary models against flat timing | within 5 ps | pass | run 013, `scripts/model_check` |
| router violations, DRC | 0 | 0, 0 | run 013 |
| abstract and timing models against release 1.0 | same abstract | the same abstract (510 pins); largest arc moves +9.7 ps at SS (`scan_out[14]` clock-to-output) and -8.3 ps at FF (`rst_core_n` setup) | run 013, `make compare-views-eco1` |

![Release 1.1 layout](doc/layout_eco1.png)

The picture is release 1.1's final layout from run 013, drawn by
`scripts/layout_picture.py --start` against release 1.0's database: the
273 new cells are the red squares. Most sit in the north-west beside the
register file and the AHB bridge, the taps beside their released drivers.

Status: signed off in run 013 (`SIGNOFF PASS mbd_eco1: 29 passed`, lock,
frozen and goals included), with every project check on the ECO's layout and
its bad cases passing. Release 1.1 uses a little of release 1.0's thin clock
margins but takes none past its limit: insertion 346.6 of 350 ps (was
345.5), skew 75.8 of 80 ps (was 75.6), clock slew 58.1 of 60 ps at TT (was
58.0). Hold at FF (+3.1 ps) and setup at SS (+14.4 ps) are release 1.0's to
0.02 ps. Release 1.1 is declared on run 013: `signoff run
signoff/mbd_eco1.toml --release` on that layout, in the clean clone at
825b5ab after its `make signoff`, reads `SIGNOFF PASS mbd_eco1: 30 passed;
not applicable: antenna, rebuilt, levels, faults`, with the record compared
(19 of 19 figures). Nothing stays open.

Noticed and left alone:

- The farthest new flop is 14.6 um from its leaf's nearest sink: the rule
  moves a flop to the free site nearest that sink, and nearer sites were
  taken or crossed by kept M2 wires.
- The router does not check a held wire against a cell, so a conflict
  between a new cell and a kept wire is seen only by sign-off's routing and
  DRC checks (which passed). The placement rules keep new cells off kept M1
  wires and 150 nm away from the ends of kept M2 wires for that reason.
- `eco/eco1_route.tcl` compares each net's wire with the released one
  without the patches' coordinates; sign-off's `nets_rerouted` (413) is the
  figure of record, and the script counted the same 413.
- The chain that takes the 33 new flops grows from 434 to 467.
- The mutant proof's auxiliary invariants fit only mutant 105, and the bench
  checks the frame-spacing formula only for 65-beat frames.


The ECO's incremental routing works because kept nets are held on their
released wires: `eco/fix_kept.py` copies each kept net's wire into special
wiring of the same net, which the router's track assignment and workers see
as fixed, and `eco/eco1_route.tcl` takes the net's own wire off while the
router runs and puts it back after. Run 012's stall came from track
assignment, which does not see the wires of ordinary nets: it put new nets
on tracks that kept wires used, and the router could not move them where its
workers joined them (the plan's routing section, and run 013's record).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks beside the flow through placement, the early sign-off and the floorplan checks |
| `make synth` ... `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow by stage, into `build/mbd/` (`WORK=` another folder); a stage runs again when its inputs' content changes |
| `make eco` | the ECO stage: repair on the extracted routed database and incremental routing; `make final` runs it |
| `make views` | the hand-off views of the final layout into `build/mbd/views/` (GDS, abstract LEF, Liberty at SS and FF with a late and an early model each, netlists, SPEF, SDC per mode, clock report) |
| `make port-timing`, `make model-check`, `make topk-equiv` | the port paths against the neighbours' edge, the boundary models against flat timing, the topk table against the frozen one |
| `make early` | `signoff run signoff/mbd.toml --early` on the placed database |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make mutant-proof` | the proof that sign-off's surviving mutant 105 never reaches a port after a core reset of the minimum length |
| `make eco1-src`, `make eco1-synth` | the patched release 1.1 sources under `build/mbd_eco1/src`, and their synthesis with the frozen flow |
| `make eco1` | the release 1.1 ECO on release 1.0's final layout: the change's netlist, placement, scan, clock, repair, incremental routing with every kept net held on its released wire, and the frozen final stage, into `build/mbd_eco1/` |
| `make frame-count-proof`, `make bench-variants` | the proof of `LAST_FRAME`'s count from any start value, and the release 1.1 bench against ten bad register files |
| `make clock-report-eco1` ... `make compare-views-eco1` | each layout check of release 1.0 on the ECO's layout (target name with `-eco1`), and its views against release 1.0's |
| `make signoff` | release 1.0's flow to GDS, its sign-off run, views and project checks (topk equivalence, mutant proof, port timing, boundary models, clock report, hold-buffer and SLVT shares, floorplan, scan shift, four-state reset), then release 1.1's ECO, sign-off run, proofs, bench variants and the same checks on its layout, each with its bad cases |

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog and KLayout's Python module.
`build/` is where every result goes; nothing in it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the interface specification, the design plan, the review table, the integration notes and the layout pictures of both releases |
| `eco/` | release 1.1: the RTL, model and bench patches, the change's own RTL, its synthesis script, the net finder, the ECO scripts (placement, holding kept wires, routing) and the frame-count proof |
| `rtl/` | the synthesizable SystemVerilog, one module per file |
| `model/` | the reference model and the behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench and its runs |
| `constraints/` | the SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | the flow: ORFS settings and our hook scripts by stage |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | the bad inputs that the project's checks must reject |
