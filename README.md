# MBD: microburst detector

The microburst detector watches the 128 egress queues of one packet pipe of a
visibility switch. Every cycle it takes one occupancy row of 16 queues and one
packet descriptor, and on the first rising threshold crossing after an arm it
freezes a ring of up to 128 samples of all queues, counts the flows that fed
the triggered queue and streams the samples, the top contributors and the
queue's descriptor log to the telemetry DMA. Control is an AHB-Lite slave on
the fabric clock.

The block is hardened flat in ASAP7 at the SS corner (0.63 V, 100 C) on a die
of 250.614 x 156.600 um, with 22 SRAM macros (18 fakeram_256x64 for the ring
and the flow log, 4 fakeregfile_128x64 for the sketch). `clk_core` runs at
1.0 GHz in releases 1.0, 1.0.1, 1.1 and 1.1.1 and at 908 ps in release 1.2, the 1.1 GHz
grade. `clk_fab` runs at 400 MHz.

<img src="doc/layout_101.png" width="560" alt="Release 1.0.1 layout">

Release 1.0.1's final layout from run 021, drawn by
`scripts/layout_picture.py`. Cells are coloured by unit, and the clock tree
and repair buffers are grey. The ring band of 16 macros fills the
north-east, the west column holds the ingest, lanes and registers, and the
south strip holds the topk table, the sketch and log macros and the export.

<img src="doc/layout_111.png" width="560" alt="Release 1.1.1 layout">

Release 1.1.1's final layout from run 023, by the same script: the 278
cells that its ECO added to release 1.0.1's layout are red.

## Targets and results

Each figure names the run it comes from. Release 1.0.1 is laid out from
the mended RTL in run 021 and takes the place of release 1.0 (run 011).
Release 1.1.1, release 1.1's ECO on release 1.0.1's layout, is signed off
in run 023 and takes the place of release 1.1 (run 013); the figures of
releases 1.0 and 1.1 stay in their run records and in the MBD release
notes. Release 1.1.1 is an ECO, so the rows at the end of the table apply
to it alone.

| target | limit | release 1.0.1 | release 1.1.1 | release 1.2 (open) |
|---|---|---|---|---|
| standard cells | about 50,000 (the size check allows 75,000) | 47,284 synthesized, 50,781 placed and routed (run 021) | 46,897 in the patched RTL's synthesis, 278 added to release 1.0.1's layout (run 023) | 46,854 synthesized, 50,588 placed and routed (run 018, trial 4); 46,897 from the mended RTL (run 019) |
| SRAM macros | 22 | 22 (run 021) | 22, none added (run 023) | 22 (run 017) |
| `TOP_ENTRIES` | 16 to 48, nearest 50,000 cells | 32 (run 001) | 32 (run 001) | 32 (run 001) |
| setup at SS | >= 0 at the release's `clk_core` period (1.0 ns, 908 ps in 1.2) | +12.0 ps func, +70.2 ps shift (run 021) | +10.3 ps func, +42.0 ps shift (run 023) | +13.1 ps func (run 018, trial 4); +3.4 ps in run 017 |
| hold at SS and FF | >= 0 | +1.3 ps at FF (run 021) | +1.9 ps at FF (run 023) | +0.6 ps at FF on `scan_in[9]` (run 018, trial 4); -4.4 ps in run 017 |
| rows and descriptors taken | 1,000 of each per 1,000 cycles | 1,000 and 1,000 (run 021) | 1,000 and 1,000 (run 023) | 1,000 and 1,000 at 908 ps (run 017) |
| export throughput | near 1,000 beats per 1,000 cycles | 1,000 (run 021) | 1,000 (run 023) | 1,000 (run 017) |
| trigger decision and descriptor latency | within 5 cycles | 5 and 4 cycles at the ports, bench (run 021) | bench items passed, 16 of 16 (run 023) | 5 and 4 cycles, bench at 908 ps (run 017) |
| bench | pass | 16 of 16 items, workload run 6,343 cycles, with the row order test; the bridge's reset bench, 14,664 scenarios (run 021) | 16 of 16 items, workload run 14,233 cycles (run 023) | 16 of 16 items at 908 ps, workload run 14,230 cycles (run 017); seeds 101 to 108 pass (run 015) |
| coverage | 90% of lines and branches | 99.7% and 99.6% (run 021) | 99.7% and 99.65% (run 023) | 99.7% and 99.7% (run 017) |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 95% (run 021); the export's survivor is proved never to reach a port, and the other is caught by the four-state reset simulation | 96.7% and 95%, the same two survivors (run 023) | 100% and 95%, the same survivor (run 017) |
| outline | 1.6:1, die fixed at the RTL freeze | 1.600:1, 39,246 um2, 54.0% cell utilization at the end (run 021) | 1.600:1, release 1.0.1's outline, 54.1% cell utilization (run 023) | 1.600:1, release 1.0's outline, pins and pin order (run 017) |
| SLVT share | at most 25% of cells | 2.14% (run 021) | 2.13% (run 023) | 2.68% (run 018, trial 4) |
| `clk_core` insertion and skew at SS | 350 ps and 80 ps | 347.6 and 77.7 ps, at FF 239.2 and 63.2 ps (run 021) | 349.4 and 77.0 ps, at FF 240.7 and 62.8 ps (run 023) | 343.8 and 72.3 ps, at FF 236.7 and 55.7 ps (run 018, trial 4) |
| port registers at SS | 300 to 350 ps | 304.2 to 339.8 ps (run 021) | 306.4 to 341.7 ps (run 023) | 302.4 to 330.6 ps (run 018, trial 4) |
| SRAM clock lead at SS | 35 to 50 ps ahead of the flop mean | 47.5 ps (run 021) | 47.6 ps (run 023) | 42.2 ps (run 018, trial 4) |
| port paths against the neighbours' 350 ps | >= 0 | setup +78.4 ps at SS on `exp_ready`, hold +8.8 ps at FF on `ahb_hrdata[11]` (run 021) | setup +80.0 ps at SS on `exp_ready`, hold +8.8 ps at FF on `ahb_hrdata[11]` (run 023) | setup +30.8 ps at SS on `dsc_len[13]`, hold +5.1 ps at FF on `exp_data[47]` (run 018, trial 4) |
| hold-buffer area | under 10% of cell area | 3.95% (run 021) | 3.93% (run 023) | 3.09% (run 018, trial 4) |
| clock slew at TT | 60 ps on clock pins | 57.7 ps (run 021) | 57.7 ps, a released leaf; every leaf with new flops is below it (run 023) | 51.0 ps (run 018, trial 4) |
| signal slew | 320 ps | no pin over, worst 292.1 ps at FF (run 021) | sign-off passed (run 023) | no pin over, worst 296.4 ps at FF (run 018, trial 4) |
| static IR drop | 2% per rail | 1.13% VDD, 1.18% VSS (run 021) | 1.18% (run 023) | 1.24% VDD, 1.29% VSS at 5.5 and 3.3 mW a macro (runs 017 and 018) |
| router violations, DRC, LVS | 0, 0, clean | 0, 0, clean (run 021) | 0, 0, clean (run 023) | 0, 0, clean (run 018, trial 4) |
| scan shift | every chain | 17 of 17 chains (run 021) | 17 of 17 chains, the new flops in one chain of 466 (run 023) | 17 of 17 chains (run 018, trial 4) |
| reset to known outputs | both resets, and each alone | pass, and both toggles of the AHB bridge are known and 0 after both resets (run 021) | pass in all three cases, both toggles of the AHB bridge known and 0 after both resets (run 023) | pass (run 018, trial 4) |
| boundary models against flat timing | within 5 ps | within 2.6 ps at SS and FF (run 021) | every port group within 5 ps at SS and FF (run 023) | within 5 ps (run 018, trial 4) |
| power at TT, workload run | estimate, no limit | 193.4 mW, 174.8 mW of it in the macros (run 021) | 193.7 mW, 174.8 mW of it in the macros (run 023) | 209.6 mW (run 017) |
| final netlist against the patched RTL's synthesis | equivalent | not applicable | 6 of 6 items, against that synthesis with the released register names (run 023) | 6 of 6 items (run 017) |
| bad register files caught by the bench | every one | not applicable | 10 of 10 (run 023) | 10 of 10 at 908 ps (run 018, working tree) |
| `LAST_FRAME` count wrap | proved from any start value | not applicable | proved, the saturating bad count fails (run 023) | not applicable (release 1.1's proof holds for its RTL) |
| cells added to the released layout | at most 418 | not applicable | 278 (run 023) | not applicable |
| released cells moved or removed | 0 | not applicable | 0 and 0 (run 023) | not applicable |
| nets routed again | at most 1,558 (3%) | not applicable | 621 (run 023) | not applicable |
| abstract against the earlier release | the same | not applicable | release 1.0.1's, 510 pins; arcs move at most +12.6 ps at SS (a scan output) and +8.5 ps at FF (run 023) | the same as the working tree's release 1.1 views, 510 pins; arcs move at most -193.4 ps (a scan output's transition) at SS and -54.3 ps at FF (run 018, trial 4) |

## Status

**Release 1.0.1** is signed off. It is release 1.0 with the two defects
mended (the MBD design review, rows D10 and D11): rows that cover all
queues every 8 rows in any order form whole sweeps, and an AHB reset just
after a core reset no longer repeats the last register write. It is
declared on run 021. The flow's stages up to the tree are run 019's, built
from an empty folder at commit 84e5c45, whose inputs have the same content
at the commits below, so the stamps kept them; global routing with the
direct route of detoured trunk clock nets, detailed routing, the frozen ECO
stage, the trim stage and the final stage ran in run 021 (c321fa6, and the
trim and final stages at 454ffd4, which changes only a comment in the trim
script). At commit 152f036, where every stage reads up to date, `signoff
run signoff/mbd.toml --record` reads `SIGNOFF PASS mbd: 28 passed` with
the lock check passed, and every project check of `make signoff` for
release 1.0.1 passed with its bad cases. `signoff run signoff/mbd.toml
--release` on that layout at commit fcfa97f, which holds the record, reads
`SIGNOFF PASS mbd: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`, with the record compared (21 of 21 figures). The clock report's miss on run 019's layout (373.0 ps and
106.3 ps) came from a trunk net that the first global route detoured (the
MBD design review, row D12); it is mended in the global-route stage and
reads 347.6 ps and 77.7 ps at SS here.

**Release 1.1.1** is signed off. It is release 1.1's ECO (`make eco1`,
the scripts in `eco/`) on release 1.0.1's layout, with two mends of the
ECO itself (the MBD design review, rows D13 and D14): the re-arm reaches
every gate that forms the CTRL.ARM command, checked against the patched
synthesis before routing, and the new flops' clock leaves are held to the
released leaves' worst slew. The sign-off run's equivalence check reads the
patched synthesis with the released netlist's register names. It is declared
on run 023: release 1.0.1's layout rebuilt from an empty folder at
c37114f (run 021's layout again), the ECO built at 1382075, and `signoff
run signoff/mbd_eco1.toml --record` there reads `SIGNOFF PASS mbd_eco1: 29
passed`, with the record committed at cf0eb82. `signoff run
signoff/mbd_eco1.toml --release` on that layout at cf0eb82 reads `SIGNOFF
PASS mbd_eco1: 30 passed; not applicable: antenna, rebuilt, levels,
faults`, with the record compared (21 of 21 figures). Every release 1.1.1
step of `make signoff` (the layout checks, the change check's bad case,
the frame-count proof, the bench variants and the views compared with
release 1.0.1's) passed with its bad cases at cf0eb82. Release 1.0.1's own
steps were not run again on the rebuilt layout, whose figures repeat run
021's. Release 1.1.1 takes
the place of release 1.1.

Releases 1.0 and 1.1 (runs 011 and 013) were signed off and carry both
defects. Releases 1.0.1 and 1.1.1 take their places.

**Release 1.2**, the 1.1 GHz grade, is open and not signed off. Its flow now
repairs the routed layout on extracted parasitics and routes it again
(`make grade-repair`). Trial 4 of run 018, that stage run on a copy of run
017's routed database, reads `SIGNOFF PASS mbd_1100mhz: 30 passed` with
setup +13.1 ps at 908 ps and hold +0.6 ps at FF, and its clock report, port
timing, hold-buffer and SLVT checks pass. That is a trial, not a release
run. The release still needs `make signoff-1100mhz SIGNOFF_ARGS=--record`
and `make signoff` from empty build folders at one commit, the views
compared with release 1.1's and `signoff run signoff/mbd_1100mhz.toml
--release` on that layout. Run 017, the last clean run (commit ec8ee34, no
repair after routing), read `SIGNOFF FAIL mbd_1100mhz: 28 passed; failed:
slack` with setup +3.4 ps and hold -4.4 ps at FF. The 1.2 column gives
trial 4's figures where it measured them and run 017's elsewhere; both ran
on the RTL before the two mends.

`signoff/pending` is empty. Only `SIGNOFF PASS` from the machine's `signoff` command signs
a release off.

## Closed and open

Closed:

- Release 1.0. The specification, the review table, the integration notes,
  the RTL with the topk change, the reference model and the testbench, the
  constraints by mode, the flow to GDS with the ECO stage in the chain, the
  views and the project's checks, each check with bad cases that it rejects.
  Its layout carries the two defects below.
- Release 1.1. The ECO in `eco/` with its patches, proofs and bench variants,
  its sign-off configuration on the locked limits, the layout checks on its
  layout and the comparison of its views with release 1.0's. Its layout
  carries the two defects below.
- The two defects in the RTL (the MBD design review, rows D10 and D11): rows
  in any order now form whole sweeps, and the AHB bridge's toggles return to
  0 in a reset only once the other domain is sure to see it. Each mend has a
  test that fails on the RTL before it (run 019).
- Release 1.0.1, the mended RTL laid out with the clock mends of row D12
  (run 021), with its sign-off run, release run and every project check.
- Release 1.1.1, release 1.1's ECO on release 1.0.1's layout, with the
  re-arm cut into every gate that forms the arm command, a check of the
  placed ECO against the patched synthesis, the patched synthesis's register
  names aligned for the equivalence check, and the new flops' leaves held to
  the released leaves' slew (rows D13 and D14, run 023), with its sign-off
  run, release run and every project check.
- The size check against the specification's 50,000 cells (a bar of 75,000):
  47,284, 46,897 and 46,897 synthesized cells for releases 1.0 and 1.1 and
  the grade on the mended RTL, with the lock check passed (run 019).
- The interface document states the six behaviours it left to guessing
  (trigger mask while open, arbiter pointer at a disarm, disarm at a decision
  edge, unlisted bits, a trigger that ends its sweep with `POST` 0, values
  kept until the next arm).

Open:

- Release 1.2, the 1.1 GHz grade. The bench runs at any core period (run
  015). The grade's constraint set, flow configuration with
  its repair on the extracted layout, sign-off configuration and make
  targets are in the tree, and the budget and the loss from the tree stage
  to sign-off are derived per class (runs 014 and 018). A trial passes
  sign-off (run 018, trial 4) on the RTL before the two mends. The clean
  runs at one commit on the mended RTL, the views comparison with release
  1.1 and the release run are still to come. The grade's flow on the mended
  RTL reached global routing with its early and floorplan checks passed
  (run 019, setup +12.5 ps and hold +10.0 ps at that stage).

Noticed and left alone (the MBD release notes give the cause and the figures
of each):

- The clock margins are thin. In release 1.0.1 skew at SS is 77.7 ps of 80
  after the trim stage, insertion 347.6 ps of 350, clock slew 57.7 ps of 60,
  and hold at FF +1.3 ps (run 021); in release 1.1.1 insertion is 349.4 ps
  and skew 77.0 ps at SS, and hold at FF +1.9 ps (run 023).
- Release 1.1.1's held-wire routing still stops on the same M3 spacing
  marker at one VSS via (runs 021 to 023), and `eco/eco1_release.py` lets go
  the 142 held nets around it before the second routing, which ends clean.
- `eco/check_change.py` compares only the points that the change reaches,
  by random simulation on 4,096 vectors; the whole netlist is proved by
  sign-off's equivalence check after routing. `eco/locate.py` takes a gate
  only if it reads every input of the command gate; a gate that formed the
  command from a deeper mix of them would be missed there and caught by that
  check before routing.
- Release 1.0's ECO stage routes the whole layout again (3,011 s in run 011,
  6,268 s in run 021) and is not an incremental ECO.
- The trim stage moves only the SRAM end of the skew. The late end has no
  such lever: the clock buffers are SLVT already, and taking lift buffers
  out of late leaves was tried and dropped (run 020), since the scan hops
  between the table groups' leaves have too little hold and the router did
  not converge on the reloaded layout.
- The synthesized count (47,284 on the mended RTL, 47,162 in run 011) is
  about 5% under the 50,000 estimate, and `TOP_ENTRIES` was not moved after
  the topk change.
- The export's `tag_last` mutant survives sign-off's mutation check (104 in
  the draws of runs 019 and 021, 105 before). It is proved never to reach a port after a
  core reset of the minimum length, and the proof's invariants fit that
  mutant alone.
- Mutant 20 of the draws of runs 019 and 021 survives too. It keeps the core from ever
  clearing the acknowledge toggle, which matters only for the toggle's
  unknown power-up value, so no two-state run can see it. The four-state
  reset simulation now catches it on a synthesized netlist of the mutant.
- The bridge's reset bench shows that each of the two waits is needed, not
  how long it must be: it also passes with two fab edges and three core
  cycles. It releases `ahb_hresetn` 100 ps after a fab edge only and does
  not model a fab register that samples the asserted pin late.
- The window still starts at the first row 0 after the arm. With rows in a
  fixed order that is the start of a whole sweep; rows whose order changes
  from one 8 to the next can break sweeps until the order settles.
- In release 1.1 the farthest new flop is 14.6 um from its leaf's nearest
  sink, the bench checks the frame-spacing formula only for 65-beat frames,
  the router does not check a held wire against a cell, the ECO route
  script's wire comparison leaves out the patches' coordinates, and one scan
  chain grows from 434 to 467 flops.
- ASAP7 has no antenna rules and no LVS deck, so antenna is not checked and
  sign-off traces the metal to the cells' pins in place of LVS.
- Run 013 built release 1.1 at 825b5ab inside a `make signoff` that started
  at 5698fff, and that clone did not run `make signoff` again from its start
  at one commit.
- The bench has three known weaknesses at the grade. Its `arm_phase`
  run misses one of the eight row phases on about 1 seed in 1,000 (also at
  1.0 ns). At 908 ps a `clk_fab` edge can come 1 ps from a `clk_core` edge,
  which holds in zero-delay simulation, and no gate-level simulation with
  delays was run at that period. The random run has no directed check of
  its own.
- In the grade's trial 4, hold at FF is +0.6 ps on the scan input
  `scan_in[9]`, after the repair had it at +5 ps before the second route.
- Release 1.1's held-wire routing script lets a held net go in its second
  round, and the router then stopped on that net's restored guides
  (DRT-0218) in two of the grade's trials. The script is release 1.1's and
  was not changed, so the grade routes the whole layout again.
- The grade's view session runs release 1.0's session script with its first
  line swapped for the grade's setup, and stops if that line is not found
  exactly once. That guard was seen to stop on a broken copy, but it has no
  bad case in `tests/cases/`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks of releases 1.0 and 1.1, the grade's lock, design and bench at 908 ps with seeds 101 to 108 (`scripts/bench_seeds`), the AHB bridge's reset bench with its bad cases, and beside them the flows of release 1.0 and of the grade through placement, each with its early sign-off and floorplan checks; then the ECO's netlist scripts on release 1.0's synthesis |
| `make synth` ... `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow by stage, into `build/mbd/` (`WORK=` another folder); a stage runs again when its inputs' content changes |
| `make grt` | global routing, then a direct global route for each trunk clock net that it detoured (`flow/grt_clock.tcl`) |
| `make eco` | the ECO stage: repair on the extracted routed database and incremental routing; `make final` runs it |
| `make trim` | the clock trim on the ECO's extracted layout: Vt swaps of SRAM cluster buffers while the skew is over 78 ps; `make final` runs it |
| `make views` | the hand-off views of the final layout into `build/mbd/views/` (GDS, abstract LEF, Liberty at SS and FF with a late and an early model each, netlists, SPEF, SDC per mode, clock report) |
| `make port-timing`, `make model-check`, `make topk-equiv` | the port paths against the neighbours' edge, the boundary models against flat timing, the topk table against the frozen one |
| `make early` | `signoff run signoff/mbd.toml --early` on the placed database |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make mutant-proof` | the proof that sign-off's surviving mutant of the export (`tag_last` stuck at 1) never reaches a port after a core reset of the minimum length |
| `make ahb-reset-race` | the AHB bridge and its reset synchronizers in Icarus through resets of either domain, with up to 1 ns on each reset's and toggle's way to its synchronizer and first stages that resolve a cycle late; `ahb-reset-race-bad` runs it on a bridge without each of its two waits |
| `make eco1-src`, `make eco1-synth` | the patched release 1.1 sources under `build/mbd_eco1/src`, and their synthesis with the frozen flow |
| `make eco1` | the release 1.1.1 ECO on release 1.0.1's final layout: the change's netlist, the arm command and the gates that form it again (`eco/locate.py`), the patched synthesis with the released register names for the equivalence check (`eco/align_names.py`), placement, scan, clock, repair, incremental routing with every kept net held on its released wire (if that routing ends with violations on the ECO's nets, `eco/eco1_release.py` lets go the held nets around them and the routing runs once more), and the frozen final stage, into `build/mbd_eco1/`; the placement stage fails if the placed ECO differs from the patched synthesis where the change reaches (`eco/check_change.py`, bad case `make eco1-check-change-bad`) or a clock leaf with new flops foresees more slew than the worst released leaf |
| `make frame-count-proof`, `make bench-variants` | the proof of `LAST_FRAME`'s count from any start value, and the release 1.1 bench against ten bad register files |
| `make clock-report-eco1` ... `make compare-views-eco1` | each layout check of release 1.0 on the ECO's layout (target name with `-eco1`), and its views against release 1.0's |
| `make signoff` | release 1.0's flow to GDS, its sign-off run, views and project checks (topk equivalence, mutant proof, the bridge's reset bench, port timing, boundary models, clock report, hold-buffer and SLVT shares, floorplan, scan shift, four-state reset), then release 1.1's ECO, sign-off run, proofs, bench variants and the same checks on its layout, each with its bad cases |
| `make grade-place` | release 1.1's sources patched into `build/mbd_1100mhz/src` with `clk_core` at 908 ps, and the grade's flow through placement into `build/mbd_1100mhz/` |
| `make grade-early` | `signoff run signoff/mbd_1100mhz.toml --early` on the grade's placed database |
| `make grade-check-floorplan` | holds the grade's placed database to the floorplan and scan targets |
| `make grade-repair`, `make grade-final` | the grade's repair on the extracted layout after detailed routing, and its final stage, into `build/mbd_1100mhz/` (`GRADE=` another folder) |
| `make bench-variants-1100mhz` | release 1.1's bench variants with the grade's sources, judged at 908 ps |
| `make signoff-1100mhz` | builds the 1.1 GHz grade alone from synthesis to GDS and signs it off: its sign-off run, with release 1.0's floorplan for the pin comparison, every layout check with its bad case on its layout (target name with `-1100mhz`) and the bench variants at 908 ps |
| `make compare-views-1100mhz` | the grade's views against release 1.1's; the abstract must be the same |

The project needs the machine's `signoff` command, which is its sign-off.
Only `SIGNOFF PASS` from it counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog and KLayout's Python module.
`build/` is where every result goes, and nothing in it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the interface specification, the design plan, the review table, the integration notes, the release notes and the layout pictures of releases 1.0, 1.1 and 1.0.1, of release 1.1.1's layout of run 023 and of the grade's runs 017 and 018 |
| `eco/` | release 1.1: the RTL, model and bench patches, the change's own RTL, its synthesis script, the net finder with its netlist simulator, the register-name alignment, the check of the placed ECO, the ECO scripts (placement, holding kept wires, routing, letting go held nets around a stuck violation) and the frame-count proof |
| `rtl/` | the synthesizable SystemVerilog, one module per file |
| `model/` | the reference model and the behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench and its runs |
| `constraints/` | the SDC by mode (`func`, `shift`) and the flow's own |
| `constraints_1100mhz/` | the 1.1 GHz grade's own constraint set, with `clk_core` at 908 ps |
| `flow/` | the flow: ORFS settings and our hook scripts by stage |
| `flow_1100mhz/` | the 1.1 GHz grade's flow configuration: release 1.0's settings with the grade's constraints and clock, its repair on the extracted layout, its design description and its views setup |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | the sign-off configurations, their locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | the bad inputs that the project's checks must reject |
