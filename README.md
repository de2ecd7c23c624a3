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

The block is one flat level, so sign-off's timing is the flat timing of the
whole block. The RTL is frozen at commit b2fc736 (see the plan's floorplan
section for the areas and outline at freeze). Layout figures come from run
007 (the RTL of b2fc736 and the flow of commit 2cf8eb6, `runs/007_first_route_and_signoff.rst`),
the first layout taken to GDS, and its whole sign-off run. Bench, coverage
and mutant figures come from `signoff run --only bench,coverage,mutants` at
commit 3f7aef8.

| target | limit | measured | source |
|---|---|---|---|
| standard cells | about 50,000 | 50,435 synthesized, 53,238 routed | run 007 |
| SRAM macros | 22 | 22 (18 fakeram_256x64, 4 fakeregfile_128x64) | run 007 |
| `TOP_ENTRIES` | 16 to 48, nearest 50,000 cells | 32 | run 001 |
| setup at SS, clk_core 1.0 ns | >= 0 | -22.1 ps, 23 endpoints (topk tree) | run 007, sign-off `slack` |
| hold at SS and FF | >= 0 | -1.1 ps at FF on an SRAM data input, 2 endpoints | run 007, sign-off `slack` |
| row and descriptor throughput | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench, workload run |
| export throughput | near 1,000 beats per 1,000 cycles | 1,000 | bench, workload run |
| trigger decision and descriptor latency | within 5 cycles | 5 and 4 cycles, checked at the ports | bench, workload run |
| coverage | 90% of lines and branches | 99.7% and 99.6% | sign-off `coverage`, commit 3f7aef8 |
| mutants | 85% of 30, 70% of 20 in control | 100% and 95%; one survivor (see below) | sign-off `mutants`, commit 3f7aef8 |
| outline | 1.6:1 at 52% starting utilization | die 250.614 x 156.600 um (1.600:1), core at 52.0% of the synthesized area, 54.9% routed | run 007 |
| SLVT share | at most 25% of cells | 1.81% | run 007, `scripts/vt_share` |
| clock insertion and skew | 350 ps and 80 ps | insertion 343.7 ps, skew 68.0 ps at SS over flops and SRAM pins; SRAM pins 35.6 ps ahead; port registers from 298.1 ps (rule 300 to 350) | run 007, `scripts/clock_report` |
| hold-buffer area | under 10% of cell area | 3.22% | run 007, `scripts/hold_buffers` |
| clock slew | 60 ps at TT | 72.3 ps on 28 flop clock pins | run 007, sign-off `clocks` |
| static IR drop | 2% per rail | 2.27% VDD, 2.21% VSS | run 007, sign-off `ir` |
| DRC, LVS | clean | 0 and clean (asap7 has no antenna rules) | run 007, sign-off `drc`, `lvs` |
| scan shift | every chain | 17 of 17 chains pass (433 or 434 flops on clk_core, 84 on clk_fab) | run 007, `scripts/scan_sim` |
| reset to known outputs | every control output | pass | run 007, `scripts/reset_sim` |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`) and the
review table (`doc/design_review.rst`), the full-size RTL (frozen), the
reference model and the testbench, the constraints by mode, the flow to GDS
on the planned floorplan with scan flops swapped and stitched into 17
chains, the sign-off configuration with its crossing, scan and allow
entries, and the project's own checks of the final layout (clock report,
hold-buffer and SLVT shares, floorplan, scan shift and four-state reset),
each with bad cases that it rejects.

Open:

- Run 007 missed setup by 22.1 ps, hold by 1.1 ps, the clock slew limit at
  TT, the 320 ps slew limit on 19 pins, the 2% drop limit, buffers on five
  scan ports and the 300 ps floor of the port registers. The flow of commit
  b3b8eca answers each (a denser grid, scan port buffers, wide clock leaves
  cut, a later low aim and a slew margin), and has not yet been routed.
- The ECO stage (`make eco`, `flow/eco.tcl`) repairs the extracted layout,
  but its detailed routing takes up every guide of the design again, so it
  is not part of the chain.
- The one surviving mutant (the export's last-beat tag stuck at 1 in its
  pipeline) changes the tag only in a cycle in which the tag's valid bit is
  cleared, so by our reading it cannot reach a port. That reading is not
  proved.
- `signoff/pending` lists every open sign-off item with its figure. The
  design is not signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks beside the flow through placement, the early sign-off and the floorplan checks |
| `make synth` ... `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow by stage, into `build/mbd/` (`WORK=` another folder); a stage runs again when its inputs' content changes |
| `make eco` | the ECO stage on the routed database, not yet in the chain |
| `make early` | `signoff run signoff/mbd.toml --early` on the placed database |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make signoff` | the whole flow to GDS, then the whole sign-off run and the project's own checks: clock report, hold-buffer and SLVT shares, floorplan, scan shift, four-state reset, each with its bad cases |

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
