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

Signed off. `make signoff` from a clean clone (run 011) reached GDS, its
sign-off run read `SIGNOFF PASS mbd: 27 passed` (lock, frozen, antenna,
rebuilt, levels, faults and record not applicable: the lock check had no
locked limits beside the clone, and the run wrote its record), and every
project check in it passed with its bad cases, so it ended with `signoff:
every step passed` and exit 0. `signoff/pending` is empty.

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
figures). Every figure in this README and in `doc/integration.rst` comes
from that run. Signed off: every sign-off check and every project check
listed under Targets and results. Nothing stays open; what was noticed and
left is listed under Status. The views for integration are built by `make
views` (and `make signoff`) from the final layout and are not committed;
`doc/integration.rst` describes them.

## Release 1.1 (not signed off)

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
| bench, twelve runs within 40 s | pass | 16 of 16 items, 3.1 s of simulation; workload run 14,233 cycles | CI at commit c2a2cb8, `signoff run signoff/mbd_eco1.toml --only lock,design,bench,coverage,mutants` |
| coverage | 90% of lines and branches | 99.7% and 99.7% | same run |
| mutants | 85% of 30, 70% of 20 in control | 100% and 95%; the survivor is mutant 105 of release 1.0, proved equivalent | same run |
| bad register-file variants caught by the bench | every one | 10 of 10 (`make bench-variants`, 696 s) | run 012 |
| frame count's wrap | proved from any start value | basecase and induction pass (`make frame-count-proof`); a saturating count fails | run 012 |
| cells added | at most 418 | 275 (209 of the change, 33 of them flops, 40 taps, 26 repair buffers) | run 012, placement |
| released cells moved | 0 | 0 | run 012, placement |
| nets routed again | at most 1,558 (3%) | see Status | run 012 |
| timing through new cells | >= 0 | setup +10.4 ps at SS, hold +43.8 ps at FF on placement parasitics | run 012, `eco/eco1.tcl` report |
| detailed routing | 0 violations | not reached, see Status | run 012 |

Status: release 1.1 is not signed off. The function side is complete and
passes: the interface, the review rows P1 to P3 and C1 to C6, the RTL patch,
the reference model and the bench, coverage and mutants on the patched copy
(in CI), the bad variants, and the frame-count proof. The ECO places the
change's 275 cells in free sites with no released cell moved, clocks and
stitches its flops, and meets timing through the new cells on placement
parasitics. Its incremental detailed routing has not converged (run 012,
`runs/012_eco1_incremental_route.rst`): routing the 372 changed and crossing
nets stalls at 983 violations against kept wires, and routing 5,969 nets
around those violations came down to 1,191 in four passes, over the goal of
1,558 nets routed again. So there is no routed release 1.1
layout, no `mbd_eco1` sign-off run beyond the function checks, no project
check on an ECO layout and no views of release 1.1. `make signoff` runs
release 1.0's steps and then release 1.1's, which stop at the ECO's routing
stage. The issue's final clean run from an empty build folder has not been
made. Release 1.1's figures come from run 012, in the working tree at
commits c2a2cb8 to 70725ec; release 1.0's remain run 011's, and
`signoff run signoff/mbd.toml` with the shared configuration and the locked
limits still reads `SIGNOFF PASS mbd: 29 passed` on its layout (run 012).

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
| `make eco1` | the release 1.1 ECO on release 1.0's final layout: the change's netlist, placement, scan, clock, repair, incremental routing and the frozen final stage, into `build/mbd_eco1/` |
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
| `doc/` | the interface specification, the design plan, the review table and the integration notes |
| `eco/` | release 1.1: the RTL, model and bench patches, the change's own RTL, its synthesis script, the net finder and the ECO scripts, and the frame-count proof |
| `rtl/` | the synthesizable SystemVerilog, one module per file |
| `model/` | the reference model and the behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench and its runs |
| `constraints/` | the SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | the flow: ORFS settings and our hook scripts by stage |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | the bad inputs that the project's checks must reject |
