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

The picture is the routed layout of run 008, drawn by
`scripts/layout_picture.py` with the macros and the M3 signal wires only:
the ring band of 16 macros in the north-east with its four slice channels,
the west column, and the south strip with the sketch and log macro pairs.

## Targets and results

The block is one flat level, so sign-off's timing is the flat timing of the
whole block. The RTL is frozen at commit b2fc736: its synthesis gave
50,435 standard cells of 6,196.6 um2 and 22 macros of 13,763.9 um2, and 52%
starting utilization at 1.6:1 gives a die of 250.614 x 156.600 um
(39,246 um2) around a core of 248.454 x 154.440 um (38,371 um2). A later RTL
change needs a reason from a report, a review or a failing test. Layout figures come from
run 008 (`runs/008_clean_signoff.rst`): `make signoff` from a clean checkout
of commit 8cc883b, on the RTL of b2fc736, with its whole sign-off run in
both modes. Bench, coverage and mutant figures come from that run too.

| target | limit | measured | source |
|---|---|---|---|
| standard cells | about 50,000 | 50,435 synthesized, 52,758 routed | run 008 |
| SRAM macros | 22 | 22 (18 fakeram_256x64, 4 fakeregfile_128x64) | run 008 |
| `TOP_ENTRIES` | 16 to 48, nearest 50,000 cells | 32 | run 001 |
| setup at SS, clk_core 1.0 ns | >= 0 | -24.1 ps, 57 endpoints in the topk tree's first level, TNS -0.389 ns | run 008, sign-off `slack` |
| hold at SS and FF | >= 0 | +2.9 ps | run 008, sign-off `slack` |
| row and descriptor throughput | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench, workload run |
| export throughput | near 1,000 beats per 1,000 cycles | 1,000 | bench, workload run |
| trigger decision and descriptor latency | within 5 cycles | 5 and 4 cycles, checked at the ports | bench, workload run |
| coverage | 90% of lines and branches | 99.7% and 99.6% | run 008, sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 100% and 95%; one survivor (see below) | run 008, sign-off `mutants` |
| outline | 1.6:1 at 52% starting utilization | die 250.614 x 156.600 um (1.600:1), core 38,371 um2, 52.0% of the synthesized area | run 008, `scripts/check_floorplan.tcl` |
| SLVT share | at most 25% of cells | 1.39% | run 008, `scripts/vt_share` |
| clock insertion and skew | 350 ps and 80 ps | 345.0 ps and 63.8 ps at SS over flops and SRAM pins, 237.5 and 49.6 ps at FF; port registers 305.8 to 328.9 ps | run 008, `scripts/clock_report` |
| SRAM clock lead | 35 to 40 ps ahead of the flop mean | 33.1 ps at SS | run 008, `scripts/clock_report` |
| hold-buffer area | under 10% of cell area | 2.90% | run 008, `scripts/hold_buffers` |
| clock slew, signal slew | 60 ps at TT on clock pins, 320 ps | 43.0 ps on clock pins at TT; no pin over the signal limit | run 008, sign-off `clocks`, `electrical` |
| static IR drop | 2% per rail | 1.13% on VDD, 1.92% on VSS (at a clock buffer) | run 008, sign-off `ir` |
| DRC, LVS | clean | 0 and clean (asap7 has no antenna rules or LVS deck; sign-off traced metal to the cells' pins) | run 008, sign-off `drc`, `lvs` |
| scan shift | every chain | 17 of 17 chains pass (433 or 434 flops on clk_core, 84 on clk_fab) | run 008, `scripts/scan_sim` |
| reset to known outputs | every control output | pass | run 008, `scripts/reset_sim` |
| power | | 190.6 mW at TT on the workload run | run 008, sign-off `power` |

## Status

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`) and the
review table (`doc/design_review.rst`), the full-size RTL (frozen), the
reference model and the testbench, the constraints by mode, the flow to GDS
on the planned floorplan with scan flops swapped and stitched into 17
chains, the sign-off configuration with its crossing, scan and allow
entries, and the project's own checks of the final layout (clock report,
hold-buffer and SLVT shares, floorplan, scan shift and four-state reset),
each with bad cases that it rejects. The whole sign-off run of run 008
passes every check but setup; repeated on the same layout from commit
efc96c3 it reads `SIGNOFF OPEN` (28 passed, slack open).

Open (each stands in `signoff/pending` with its figure):

- Setup at SS misses by 24.1 ps on 57 endpoints of the topk tree's first
  level. The ECO stage (`make eco`, `flow/eco.tcl`) repairs the extracted
  layout to +8.1 ps in its own estimate, but its detailed routing takes up
  every guide of the design again (830,670 violations at 40% of its first
  iteration on the run 007 layout), so it is not part of the chain.
- The SRAM clock pins are 33.1 ps ahead of the flop mean at SS, short of the
  plan's 35 to 40 ps.
- Review row S1: the port registers arrive inside 300 to 350 ps, but the
  port paths are timed only against our own mean arrival, not yet again
  against the neighbours' 350 ps.
- The locked limits plan 100,000 cells where the specification plans about
  50,000, so sign-off's size check would pass up to 150,000.
- The one surviving mutant (the export's last-beat tag stuck at 1 in its
  pipeline) changes the tag only in a cycle in which the tag's valid bit is
  cleared, so by our reading it cannot reach a port. That reading is not
  proved.

The design is not signed off.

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
