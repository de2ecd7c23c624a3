# mbd implementation flow (ORFS) up to placement, and its checks
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
DESIGN_JSON ?= design.json
WORK := build/mbd
RESULTS := $(WORK)/results
# Stamps and our reports follow the work folder
export MBD_WORK = $(WORK)

# The platform overwrites DONT_USE_CELLS, so ours goes on the command line. DFFHQx4 has no scan twin.
# Synthesis also leaves out SLVT, which repair may use later, to keep SLVT under a quarter of the cells.
export MBD_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export MBD_SYNTH_DONT_USE := $(MBD_DONT_USE) *_SL

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) MBD_DESIGN_JSON=$(DESIGN_JSON) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(WORK)/logs REPORTS_DIR=$(WORK)/reports OBJECTS_DIR=$(WORK)/objects
TOOLS := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null) $(FLOW_HOME)
SETTINGS := $(NUM_CORES) $(MBD_SYNTH_DONT_USE) $(TOOLS)

RTL = $(shell python3 flow/design_files.py $(DESIGN_JSON))
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL) flow/config.mk flow/design_files.py flow/synth_keep.tcl flow/synth_report.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/flow.sdc $(wildcard constraints/*.sdc) flow/setup.tcl flow/floorplan.tcl \
	flow/pins.tcl flow/macros.tcl flow/macros_check.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_INPUTS = flow/config.mk flow/setup.tcl flow/scan_stitch.tcl flow/place_report.tcl

.PHONY: synth floorplan place cts grt route eco final early check-floorplan check-floorplan-bad check-flow-guards

synth:
	@flow/stage.sh synth $(RESULTS)/1_synth.odb "" "$(SETTINGS)" $(SYNTH_INPUTS) -- \
		sh -c '$(ORFS) clean_synth && $(ORFS) DONT_USE_CELLS="$$MBD_SYNTH_DONT_USE" synth && cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v'

# The constraints enter with the netlist's database, which the floorplan stage rebuilds
floorplan: synth
	@flow/stage.sh floorplan $(RESULTS)/2_floorplan.odb synth "$(SETTINGS)" $(FLOORPLAN_INPUTS) -- \
		sh -c 'cp flow/flow.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth && $(ORFS) DONT_USE_CELLS="$$MBD_DONT_USE" do-floorplan'

place: floorplan
	@flow/stage.sh place $(WORK)/placed.odb floorplan "$(SETTINGS)" $(PLACE_INPUTS) -- \
		sh -c '$(ORFS) DONT_USE_CELLS="$$MBD_DONT_USE" do-place && cp $(RESULTS)/3_place.odb $(WORK)/placed.odb'

CTS_INPUTS = flow/config_cts.mk flow/setup.tcl flow/flow.sdc $(wildcard constraints/*.sdc) flow/clock.tcl \
	flow/clock_targets.tcl flow/clock_leaves.tcl flow/clock_sram.tcl flow/cts_repair.tcl flow/cell_shares.tcl
GRT_INPUTS = flow/config_route.mk flow/setup.tcl flow/route_report.tcl flow/cell_shares.tcl
ROUTE_INPUTS = flow/config_route.mk
ECO_INPUTS = flow/config_route.mk flow/setup.tcl flow/eco_extract.tcl flow/eco.tcl flow/flow.sdc $(wildcard constraints/*.sdc)
FINAL_INPUTS = flow/config_route.mk flow/setup.tcl flow/final_setup.tcl flow/final_report.tcl flow/cell_shares.tcl

cts: place
	@flow/stage.sh cts $(RESULTS)/4_cts.odb place "$(SETTINGS)" $(CTS_INPUTS) -- \
		sh -c '$(ORFS) DONT_USE_CELLS="$$MBD_DONT_USE" do-cts'

grt: cts
	@flow/stage.sh grt $(RESULTS)/5_1_grt.odb cts "$(SETTINGS)" $(GRT_INPUTS) -- \
		sh -c '$(ORFS) DONT_USE_CELLS="$$MBD_DONT_USE" do-5_1_grt'

# Detailed routing and fill cells, kept as 5_3_routed for the ECO stage
route: grt
	@flow/stage.sh route $(RESULTS)/5_3_routed.odb grt "$(SETTINGS)" $(ROUTE_INPUTS) -- \
		sh -c '$(ORFS) DONT_USE_CELLS="$$MBD_DONT_USE" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
		cp $(RESULTS)/5_route.odb $(RESULTS)/5_3_routed.odb && cp $(RESULTS)/5_route.sdc $(RESULTS)/5_3_routed.sdc'

# Repair on the extracted layout with incremental routing; its database becomes 5_route for the final stage
eco: route
	@flow/stage.sh eco $(RESULTS)/5_4_eco.odb route "$(SETTINGS)" $(ECO_INPUTS) -- \
		sh -c 'rm -f $(RESULTS)/5_4_eco.odb && \
		$(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
		$(ORFS) DONT_USE_CELLS="$$MBD_DONT_USE" run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
		test -f $(RESULTS)/5_4_eco.odb && cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb'

# Final database, extraction and report, then the GDS with the platform's layer map
final: eco
	@flow/stage.sh final $(RESULTS)/6_final.gds eco "$(SETTINGS)" $(FINAL_INPUTS) -- \
		sh -c '$(ORFS) DONT_USE_CELLS="$$MBD_DONT_USE" do-finish && $(ORFS) do-gds'

PLACED := $(WORK)/placed.odb
CHECK := openroad -no_init -exit scripts/check_floorplan.tcl

early: place
	signoff run signoff/mbd.toml --early $(PLACED)

check-floorplan: place
	MBD_CHECK_DB=$(PLACED) $(CHECK)

# The check must reject a ring macro turned away from its channel
check-floorplan-bad: place
	@if MBD_CHECK_DB=$(PLACED) MBD_CHECK_PATCH=tests/cases/flipped_ring_macro.tcl $(CHECK) \
		> $(WORK)/reports/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-bad: a flipped ring macro passed" >&2; exit 1; fi
	@grep "FAIL ring_band" $(WORK)/reports/check_floorplan_bad.log
	@echo "check-floorplan-bad: failed as expected"

# Each guard of the flow must stop on its bad case, with the message the case names
check-flow-guards: place
	@for case in tests/cases/guard_*.tcl; do \
		log=$(WORK)/reports/$$(basename $$case .tcl).log; \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		if openroad -no_init -exit $$case > $$log 2>&1; then echo "$$case: a bad case passed" >&2; exit 1; fi; \
		grep -q "$$expect" $$log || { echo "$$case: stopped without $$expect, see $$log" >&2; exit 1; }; \
		echo "$$case: stopped with $$expect"; \
	done

# Landing checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Checks of the final layout, each with a bad case that it must reject
FINAL_DB := $(RESULTS)/6_final.odb
REPORTS := $(WORK)/reports

.PHONY: signoff signoff-run clock-report clock-report-bad hold-buffers hold-buffers-bad vt-share vt-share-bad \
	check-final-floorplan scan-sim scan-sim-bad reset-sim reset-sim-bad

# A release run adds SIGNOFF_ARGS=--record, whose figures runs/signoff.csv then keeps
SIGNOFF_ARGS ?=

signoff-run: final
	signoff run signoff/mbd.toml -D work=$(WORK) -j 8 $(SIGNOFF_ARGS)

clock-report: final
	scripts/clock_report --db $(FINAL_DB) --spef $(RESULTS)/6_final.spef --report $(REPORTS)/clock_report.txt

clock-report-bad: final
	@if scripts/clock_report --db $(FINAL_DB) --spef $(RESULTS)/6_final.spef --patch tests/cases/late_clock_pin.tcl --report $(REPORTS)/clock_report_bad.txt \
		> $(REPORTS)/clock_report_bad.log 2>&1; then echo "clock-report-bad: a late clock pin passed" >&2; exit 1; fi
	@grep "MISS SS func clk_core: insertion" $(REPORTS)/clock_report_bad.txt
	@echo "clock-report-bad: failed as expected"

hold-buffers: final
	scripts/hold_buffers $(FINAL_DB)

hold-buffers-bad: final
	@if scripts/hold_buffers $(FINAL_DB) tests/cases/heavy_hold_repair.tcl > $(REPORTS)/hold_buffers_bad.log 2>&1; then \
		echo "hold-buffers-bad: 12% of hold buffers passed" >&2; exit 1; fi
	@grep "MISS hold" $(REPORTS)/hold_buffers_bad.log
	@echo "hold-buffers-bad: failed as expected"

vt-share: final
	scripts/vt_share $(FINAL_DB)

vt-share-bad: final
	@if scripts/vt_share $(FINAL_DB) tests/cases/slvt_heavy.tcl > $(REPORTS)/vt_share_bad.log 2>&1; then \
		echo "vt-share-bad: 30% of SLVT passed" >&2; exit 1; fi
	@grep "MISS slvt" $(REPORTS)/vt_share_bad.log
	@echo "vt-share-bad: failed as expected"

check-final-floorplan: final
	MBD_CHECK_DB=$(FINAL_DB) $(CHECK)

# Scan shift through every chain, and the four-state reset, on the final netlist
FINAL_NETLIST := $(RESULTS)/6_final.v

scan-sim: final
	scripts/scan_sim $(FINAL_NETLIST)

reset-sim: final
	scripts/reset_sim $(FINAL_NETLIST)

# Each bad netlist must fail its simulation with the message its case names
scan-sim-bad: SIMULATION := scan_sim
reset-sim-bad: SIMULATION := reset_sim
scan-sim-bad reset-sim-bad: final
	@for case in tests/cases/$(SIMULATION)_*.py; do \
		name=$$(basename $$case .py); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		if scripts/$(SIMULATION) $(FINAL_NETLIST) --patch $$case --work $(REPORTS)/$$name > $(REPORTS)/$$name.log 2>&1; \
			then echo "$$case: a bad netlist passed" >&2; exit 1; fi; \
		grep -q "$$expect" $(REPORTS)/$$name.log || \
			{ echo "$$case: failed without $$expect, see $(REPORTS)/$$name.log" >&2; exit 1; }; \
		echo "$$case: failed with $$expect"; \
	done

# The topk table after its post-freeze tree change, against the table at freeze; the bad case moves a tie
.PHONY: topk-equiv topk-equiv-bad
topk-equiv:
	scripts/topk_equiv --work $(WORK)/topk_equiv

topk-equiv-bad:
	@if scripts/topk_equiv --patch tests/cases/topk_equiv_tie_to_right.sed --work $(WORK)/topk_equiv_bad \
		> $(WORK)/topk_equiv_bad.log 2>&1; then echo "topk-equiv-bad: a changed tie passed" >&2; exit 1; fi
	@grep "FAIL, not shown equivalent" $(WORK)/topk_equiv_bad.log
	@echo "topk-equiv-bad: failed as expected"

# The whole sign-off run and every project check, each run to its end
SIGNOFF_STEPS := signoff-run topk-equiv topk-equiv-bad port-timing port-timing-bad views views-bad model-check model-check-bad check-final-floorplan clock-report clock-report-bad hold-buffers hold-buffers-bad \
	vt-share vt-share-bad scan-sim scan-sim-bad reset-sim reset-sim-bad

signoff: final
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "signoff: every step passed"

# Port paths against the neighbours' clock insertion instead of our own mean arrival
.PHONY: port-timing port-timing-bad

port-timing: final
	scripts/port_timing --db $(FINAL_DB) --spef $(RESULTS)/6_final.spef --report $(REPORTS)/port_timing.txt

port-timing-bad: final
	@if scripts/port_timing --db $(FINAL_DB) --spef $(RESULTS)/6_final.spef --patch tests/cases/early_port_register.tcl \
		--report $(REPORTS)/port_timing_bad.txt > $(REPORTS)/port_timing_bad.log 2>&1; then \
		echo "port-timing-bad: an exp_data register on the clock pin passed" >&2; exit 1; fi
	@grep "MISS SS clk_core output hold: .* at exp_data\[0\]," $(REPORTS)/port_timing_bad.txt
	@echo "port-timing-bad: failed as expected"

# Hand-off views of the final layout for chip integration, and their timing models held to the flat timing
VIEWS := $(WORK)/views
VIEWS_INPUTS = flow/views.tcl flow/views_setup.tcl flow/setup.tcl $(wildcard constraints/*.sdc) scripts/views \
	scripts/clock_report scripts/clock_report.tcl flow/clock_targets.tcl

.PHONY: views views-bad model-check model-check-bad

views: final
	@flow/stage.sh views $(VIEWS)/mbd.lef final "$(SETTINGS)" $(VIEWS_INPUTS) -- \
		scripts/views --results $(RESULTS) --out $(VIEWS) --work $(REPORTS)/views

# Each bad abstract must fail the views' checks with the message its case names
views-bad: views
	@for case in tests/cases/views_*.py; do \
		name=$$(basename $$case .py); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		if scripts/views --check --results $(RESULTS) --out $(VIEWS) --work $(REPORTS)/views --patch $$case \
			> $(REPORTS)/$$name.log 2>&1; then echo "$$case: a bad abstract passed" >&2; exit 1; fi; \
		grep -q "$$expect" $(REPORTS)/$$name.log || \
			{ echo "$$case: failed without $$expect, see $(REPORTS)/$$name.log" >&2; exit 1; }; \
		echo "$$case: failed with $$expect"; \
	done

model-check: views
	scripts/model_check --db $(FINAL_DB) --views $(VIEWS) --report $(REPORTS)/model_check.txt

# The check must reject a model whose setup arc on one descriptor input is 50 ps late, and an early model
# that holds the late clock-to-output arcs
model-check-bad: views
	@if scripts/model_check --db $(FINAL_DB) --views $(VIEWS) --patch tests/cases/model_check_late_arc.py \
		--report $(REPORTS)/model_check_bad.txt > $(REPORTS)/model_check_bad.log 2>&1; then \
		echo "model-check-bad: a late setup arc passed" >&2; exit 1; fi
	@grep "MISS SS setup dsc_len" $(REPORTS)/model_check_bad.txt
	@if scripts/model_check --db $(FINAL_DB) --views $(VIEWS) --patch tests/cases/model_check_early_as_late.py \
		--report $(REPORTS)/model_check_bad_early.txt > $(REPORTS)/model_check_bad_early.log 2>&1; then \
		echo "model-check-bad: an early model with the late clock-to-output passed" >&2; exit 1; fi
	@grep "MISS SS hold exp_valid" $(REPORTS)/model_check_bad_early.txt
	@echo "model-check-bad: failed as expected"
