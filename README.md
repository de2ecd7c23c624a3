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

The picture is the final layout of run 010, drawn by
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
by `scripts/topk_equiv`). Figures come from run 010
(`runs/010_clean_signoff_pass.rst`): `make signoff SIGNOFF_ARGS=--record`
from a clean clone, at commit 83b111d for the flow, with the sign-off run
repeated on the same layout at commit bc7daa7 after the stale setup row left
the pending list.

| target | limit | measured | source |
|---|---|---|---|
| standard cells | about 50,000 | 47,162 synthesized, 49,976 placed and routed | run 010 |
| SRAM macros | 22 | 22 (18 fakeram_256x64, 4 fakeregfile_128x64) | run 010 |
| `TOP_ENTRIES` | 16 to 48, nearest 50,000 cells | 32, chosen at trial synthesis | run 001 |
| setup at SS, clk_core 1.0 ns | >= 0 | +13.6 ps (func), +53.5 ps (shift) | run 010, sign-off `slack` |
| hold at SS and FF | >= 0 | +2.7 ps at FF | run 010, sign-off `slack` |
| row and descriptor throughput | 1,000 per 1,000 cycles | 1,000 and 1,000 | bench, workload run |
| export throughput | near 1,000 beats per 1,000 cycles | 1,000 | bench, workload run |
| trigger decision and descriptor latency | within 5 cycles | 5 and 4 cycles, checked at the ports | bench, workload run |
| coverage | 90% of lines and branches | 99.7% and 99.7% | run 010, sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 100% and 95%; one survivor (see below) | run 010, sign-off `mutants` |
| outline | 1.6:1, die area fixed at freeze | 250.614 x 156.600 um (1.600:1), 39,246 um2; 51.3% starting utilization | run 010, sign-off `goals`, flow log |
| SLVT share | at most 25% of cells | 2.01% | run 010, `scripts/vt_share` |
| clock insertion and skew | 350 ps and 80 ps | 342.9 ps and 71.7 ps at SS over flops and SRAM pins, 233.5 and 54.9 ps at FF | run 010, `scripts/clock_report` |
| port registers at SS | 300 to 350 ps | 292.2 to 339.0 ps (miss) | run 010, `scripts/clock_report` |
| SRAM clock lead | 35 to 40 ps ahead of the flop mean | 42.2 ps at SS (miss) | run 010, `scripts/clock_report` |
| port paths against the neighbours' 350 ps | >= 0 | setup met; hold at FF -9.2 ps (exp_data) and -11.9 ps (irq), miss | run 010, `scripts/port_timing` |
| hold-buffer area | under 10% of cell area | 3.27% | run 010, `scripts/hold_buffers` |
| clock slew, signal slew | 60 ps at TT on clock pins, 320 ps | 56.9 ps on clock pins at TT; no pin over the signal limit | run 010, sign-off `clocks`, `electrical` |
| static IR drop | 2% per rail | 1.13% on VDD, 1.18% on VSS | run 010, sign-off `ir` |
| DRC, LVS | clean | 0 and clean (asap7 has no antenna rules or LVS deck; sign-off traced metal to the cells' pins) | run 010, sign-off `drc`, `lvs` |
| scan shift | every chain | 17 of 17 chains pass (433 or 434 flops on clk_core, 84 on clk_fab) | run 010, `scripts/scan_sim` |
| reset to known outputs | both resets, and each alone | pass | run 010, `scripts/reset_sim` |
| boundary models against flat timing | within 5 ps | inputs 0.0 ps, output setup 0.6 ps; output hold up to 23.5 ps and reset inputs up to 284 ps apart (miss) | run 010, `scripts/model_check` |
| power | | 192.0 mW at TT on the workload run (174.8 mW in the macros) | run 010, sign-off `power` |

Clock arrival per sink class, run 010, late analysis with the SDC's derates
(ps, functional mode; shift mode is the same):

| corner | clock | class | sinks | min | mean | max |
|---|---|---|---|---|---|---|
| SS | clk_core | flops | 6,942 | 292.2 | 318.5 | 342.9 |
| SS | clk_core | SRAM clock pins | 26 | 271.2 | 276.2 | 282.6 |
| SS | clk_fab | flops | 90 | 314.2 | 316.1 | 317.4 |
| FF | clk_core | flops | 6,942 | 197.8 | 215.4 | 233.5 |
| FF | clk_core | SRAM clock pins | 26 | 178.7 | 184.6 | 193.8 |
| FF | clk_fab | flops | 90 | 204.6 | 206.4 | 207.8 |

## Status

Sign-off reads `SIGNOFF PASS` for `mbd` on run 010's layout (27 checks
passed; lock, frozen, antenna, rebuilt, levels, faults and record not
applicable). The block is still not signed off as a whole, because four of
the project's own checks miss, each listed in `signoff/pending` with its
figure and cause, so `make signoff` exits with `failed: signoff-run
port-timing model-check clock-report` (the sign-off run inside it failed
only on the stale setup row, which is now removed):

- The SRAM clock pins are 42.2 ps ahead of the flop mean at SS, over the
  plan's 35 to 40 ps. The aim of 44 ps came from run 008's routing loss of
  6.9 ps, and run 010 lost 2.2 ps. The SRAM paths of run 009 suggest the
  window's upper end does not bind (setup into the SRAMs +209.2 ps at SS),
  but the window has not been corrected.
- 42 port registers arrive at 292.2 to 300.0 ps at SS, under the plan's
  300 ps floor. An ECO lift was tried and not kept.
- Against the neighbours' clock edge, 58 `exp` outputs and 9 AHB outputs
  miss hold at FF by up to 11.9 ps, although the flow's 36 ps output hold
  margin read +5.1 ps in the ECO's own view. The likely cause, not yet
  tested, is that the margin came from late-analysis arrivals while the
  hold check counts from the reference register's early arrival, 14 to
  20 ps earlier at FF.
- The boundary models are optimistic in output hold by up to 23.5 ps,
  because `write_timing_model` writes one clock-to-output per output, the
  late one, and differ by up to 284 ps on the reset inputs, whose flat bound
  ignores clock latency. The chip must time the port paths flat until this
  passes.

Also noticed and left: hold at FF is +2.7 ps against run 008's +2.9 ps. The
synthesized count (47,162) is 5.7% under the estimate of 50,000, and
`TOP_ENTRIES` was not moved after the topk change. The one surviving mutant
(the export's second last-beat tag, `tag_last[1]`, still written during
reset) can differ from the design only after a core reset of a single
cycle: after two reset cycles the tag it copies is already 0, and the
next tag stays in reset while it differs. The interface's minimum reset of
8 `clk_fab` cycles excludes a single-cycle core reset. This is an argument
from the RTL, not a proof: a bounded check of 18 cycles from zero found no
output difference, and induction did not converge. The ECO's router leaves about 135
spacing markers of its own between clock nets and the rails, which the
sign-off DRC deck does not find.

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the integration notes
(`doc/integration.rst`), the RTL with the topk change, the reference model
and the testbench, the constraints by mode, the flow to GDS with the ECO
stage in the chain, the views (`make views`), and the project's checks, each
with bad cases that it rejects.

## Release 1.0

Not declared. `signoff run signoff/mbd.toml --release` on run 010's layout
(clone at commit bc7daa7, the same database as the figures above) reads
`SIGNOFF PASS mbd: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults`, record included. The block is not signed off all
the same, because the four project checks listed under Status miss; the
release waits for them. The views for integration come from `make views` on
that layout, and `doc/integration.rst` describes them with run 010's figures.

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
| `make signoff` | the whole flow to GDS, then the whole sign-off run, the views and the project's own checks: topk equivalence, port timing, boundary models, clock report, hold-buffer and SLVT shares, floorplan, scan shift, four-state reset, each with its bad cases |

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog and KLayout's Python module.
`build/` is where every result goes; nothing in it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the interface specification, the design plan, the review table and the integration notes |
| `rtl/` | the synthesizable SystemVerilog, one module per file |
| `model/` | the reference model and the behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench and its runs |
| `constraints/` | the SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | the flow: ORFS settings and our hook scripts by stage |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | the sign-off configuration, its locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | the bad inputs that the project's checks must reject |
