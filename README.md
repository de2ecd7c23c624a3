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

![Placed layout](doc/layout.png)

The picture is the placed database of run 004, drawn by
`scripts/layout_picture.py`: the ring band of 16 macros in
the north-east with its four slice channels, the west column, and the south
strip with the sketch and log macro pairs.

## Targets and results

Figures come from the RTL of commit 492922a: synthesis of run 003 and
placement of run 004 with the flow of commit 7249602
(`runs/002_trial_placement.rst`), and the bench of the sign-off command's
`--only lock,design,bench` run on the same RTL. Nothing here has been routed,
so every target that needs a clock tree or a layout is still open.

| target | limit | measured | source |
|---|---|---|---|
| standard cells | about 50,000 | 50,190 synthesized | run 003 |
| SRAM macros | 22 | 22 (18 fakeram_256x64, 4 fakeregfile_128x64) | run 003 |
| `TOP_ENTRIES` | 16 to 48, nearest 50,000 cells | 32 | run 001 |
| setup at SS, clk_core 1.0 ns | >= 0 at sign-off; -50 ps at placement | -8.4 ps placed before repair, +2.7 ps after the placement stage's setup repair | run 004 |
| hold at SS and FF | >= 0 | not yet timed with a clock tree | |
| row and descriptor throughput | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench, workload run |
| export throughput | near 1,000 beats per 1,000 cycles | 1,000 | bench, workload run |
| trigger decision and descriptor latency | within 5 cycles | 5 and 4 cycles, checked at the ports | bench, workload run |
| coverage | 90% of lines and branches | 99.7% and 98.6% | sign-off `coverage`, commit b2fc736 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 90.0% on the bench before its last change; at this commit the check stops before drawing (see below) | sign-off `mutants`, runs/005 |
| outline | 1.6:1 at 52% starting utilization | 250.51 x 156.06 um die (1.605:1), 52% of the synthesized area, 53.9% placed | run 004 |
| SLVT share | at most 25% of cells | 0% | run 004 |
| clock insertion and skew | 350 ps and 80 ps | flops 308.0 to 335.6 ps, SRAM clusters 32.1 to 41.1 ps ahead of the flop mean, from the flow's report before routing; not yet from the final layout | run 006 |
| hold-buffer area | under 10% of cell area | 3.55% after global route, before detailed routing | run 006 |
| static IR drop | 2% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |


## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`) and the
review table (`doc/design_review.rst`), the full-size RTL, the reference
model and the testbench, the constraints by mode, and the flow through
placement on the planned floorplan with scan flops swapped and stitched into
17 chains. `TOP_ENTRIES` is set from the counted cells.

Open:

- Placed setup slack before repair moved between -73.2 ps (run 003) and
  -8.4 ps (run 004) on the same RTL, so a placement can still miss the
  -50 ps aim before the stage's setup repair, which clears it in both.
- The clock tree and global route ran once (run 006: no overflow, clk_core
  setup +0.06 ps, hold +9.0 ps on the flow's constraints), but detailed
  routing, the GDS and the whole sign-off run have not finished on any RTL,
  so none of the layout, timing, power or deck checks is signed off. The
  design is not signed off.
- The project's own scripts for scan shift through every chain, the
  four-state reset simulation, clock insertion and skew per sink class,
  hold-buffer area and SLVT share on the final layout are not all in place.
- The mutant check draws nothing at this commit: the bench's wider reset
  sweeps made `test=reset_ahb` seed 2 fail on the RTL as Yosys reads it
  while it passes on the RTL in Verilator, and the cause is not found yet
  (listed in `signoff/pending`). On the bench before that change the check
  caught 28 of 30 and 18 of 20.
- The RTL is not frozen. Four mutants survived that earlier run and want
  better tests: `!rst_core_n` stuck at 1 in the
  fab side's view of the core reset, bit 32 of sketch row 0's write mask
  stuck at 0, the export's last-beat tag held at 1 in its pipeline, and a
  hysteresis row decode stuck at 1.

`signoff/pending` lists every open sign-off item with its figure.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks beside the flow through placement, the early sign-off and the floorplan checks |
| `make synth`, `make floorplan`, `make place` | the flow by stage, into `build/mbd/` |
| `make early` | `signoff run signoff/mbd.toml --early` on the placed database |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make signoff` | the whole flow to GDS, then the whole sign-off run and the project's own scripts |

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog and KLayout's Python module.
`build/` is where every result goes; nothing in it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the interface specification, the design plan and the review table |
| `rtl/` | the synthesizable SystemVerilog, one module per file |
| `model/` | the reference model and the behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench and its runs |
| `constraints/` | the SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | the flow: ORFS settings and our hook scripts by stage |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | the bad inputs that the project's checks must reject |
