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

# The 1.1 GHz grade runs the same stages with its own configuration and inputs (see its targets below)
FLOW_CONFIG ?= flow/config.mk
GRADE_CONFIG_INPUTS ?=
GRADE_SDC_INPUTS ?=
FINAL_FROM ?= trim
SIGNOFF_CONFIG ?= signoff/mbd.toml
# The grade's work folder; a trial may name another
GRADE ?= build/mbd_1100mhz

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) MBD_DESIGN_JSON=$(DESIGN_JSON) \
	RESULTS_DIR=$(RESULTS) LOG_DIR=$(WORK)/logs REPORTS_DIR=$(WORK)/reports OBJECTS_DIR=$(WORK)/objects
TOOLS := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null) $(FLOW_HOME)
SETTINGS := $(NUM_CORES) $(MBD_SYNTH_DONT_USE) $(TOOLS)

RTL = $(shell python3 flow/design_files.py $(DESIGN_JSON))
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL) flow/config.mk flow/design_files.py flow/synth_keep.tcl flow/synth_report.tcl \
	$(GRADE_CONFIG_INPUTS)
FLOORPLAN_INPUTS = flow/config.mk flow/flow.sdc $(wildcard constraints/*.sdc) flow/setup.tcl flow/floorplan.tcl \
	flow/pins.tcl flow/macros.tcl flow/macros_check.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl \
	$(GRADE_CONFIG_INPUTS) $(GRADE_SDC_INPUTS)
PLACE_INPUTS = flow/config.mk flow/setup.tcl flow/scan_stitch.tcl flow/place_report.tcl $(GRADE_CONFIG_INPUTS)

.PHONY: synth floorplan place cts grt route eco trim repair final early check-floorplan check-floorplan-bad check-flow-guards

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
	flow/clock_targets.tcl flow/clock_leaves.tcl flow/clock_sram.tcl flow/cts_repair.tcl flow/cell_shares.tcl \
	$(GRADE_CONFIG_INPUTS) $(GRADE_SDC_INPUTS)
GRT_INPUTS = flow/config_route.mk flow/setup.tcl flow/route_report.tcl flow/cell_shares.tcl flow/grt_clock.tcl \
	$(GRADE_CONFIG_INPUTS)
ROUTE_INPUTS = flow/config_route.mk $(GRADE_CONFIG_INPUTS)
ECO_INPUTS = flow/config_route.mk flow/setup.tcl flow/eco_extract.tcl flow/eco.tcl flow/flow.sdc $(wildcard constraints/*.sdc)
FINAL_INPUTS = flow/config_route.mk flow/setup.tcl flow/final_setup.tcl flow/final_report.tcl flow/cell_shares.tcl \
	$(GRADE_CONFIG_INPUTS)

cts: place
	@flow/stage.sh cts $(RESULTS)/4_cts.odb place "$(SETTINGS)" $(CTS_INPUTS) -- \
		sh -c '$(ORFS) DONT_USE_CELLS="$$MBD_DONT_USE" do-cts'

# Global route, then a direct global route for each trunk clock net that it detoured (flow/grt_clock.tcl)
grt: cts
	@flow/stage.sh grt $(RESULTS)/5_1_grt.odb cts "$(SETTINGS)" $(GRT_INPUTS) -- \
		sh -c '$(ORFS) DONT_USE_CELLS="$$MBD_DONT_USE" do-5_1_grt && \
		$(ORFS) DONT_USE_CELLS="$$MBD_DONT_USE" run RUN_SCRIPT=flow/grt_clock.tcl RUN_LOG_NAME_STEM=5_1_grt_clock'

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

# The earliest SRAM clusters later by Vt swaps, on the ECO's extracted layout, until the clock skew is inside
# its limit; its database becomes 5_route for the final stage
TRIM_INPUTS = flow/config_route.mk flow/setup.tcl flow/clock_targets.tcl flow/flow.sdc $(wildcard constraints/*.sdc) \
	flow/trim_extract.tcl flow/trim.tcl

trim: eco
	@flow/stage.sh trim $(RESULTS)/5_5_trim.odb eco "$(SETTINGS)" $(TRIM_INPUTS) -- \
		sh -c 'rm -f $(RESULTS)/5_5_trim.odb && \
		$(ORFS) run RUN_SCRIPT=flow/trim_extract.tcl RUN_LOG_NAME_STEM=5_5_trim_extract && \
		$(ORFS) DONT_USE_CELLS="$$MBD_DONT_USE" run RUN_SCRIPT=flow/trim.tcl RUN_LOG_NAME_STEM=5_5_trim && \
		test -f $(RESULTS)/5_5_trim.odb && cp $(RESULTS)/5_5_trim.odb $(RESULTS)/5_route.odb'

# The grade's repair on the extracted layout, then a detailed route of every signal net by release 1.1's routing
# script, with nothing held
REPAIR_INPUTS = flow/config_route.mk flow/setup.tcl flow/flow.sdc flow/eco_extract.tcl flow_1100mhz/repair.tcl \
	eco/eco1_route.tcl $(GRADE_CONFIG_INPUTS) $(GRADE_SDC_INPUTS)

repair: route
	@flow/stage.sh repair $(RESULTS)/5_5_repaired.odb route "$(SETTINGS)" $(REPAIR_INPUTS) -- \
		sh -c 'rm -f $(RESULTS)/5_4_repair.odb $(RESULTS)/5_5_repaired.odb $(RESULTS)/5_route.odb && \
		$(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_repair_extract && \
		$(ORFS) DONT_USE_CELLS="$$MBD_DONT_USE" run RUN_SCRIPT=flow_1100mhz/repair.tcl RUN_LOG_NAME_STEM=5_4_repair && \
		cp $(RESULTS)/5_3_routed.odb $(RESULTS)/0_start.odb && cp $(RESULTS)/5_3_routed.sdc $(RESULTS)/0_start.sdc && \
		cp $(RESULTS)/5_4_repair.odb $(RESULTS)/5_1_eco1_held.odb && \
		$(ORFS) DONT_USE_CELLS="$$MBD_DONT_USE" run RUN_SCRIPT=eco/eco1_route.tcl RUN_LOG_NAME_STEM=5_5_repair_route && \
		test -f $(RESULTS)/5_route.odb && cp $(RESULTS)/5_route.odb $(RESULTS)/5_5_repaired.odb'

# Final database, extraction and report, then the GDS with the platform's layer map
final: $(FINAL_FROM)
	@flow/stage.sh final $(RESULTS)/6_final.gds $(FINAL_FROM) "$(SETTINGS)" $(FINAL_INPUTS) -- \
		sh -c '$(ORFS) DONT_USE_CELLS="$$MBD_DONT_USE" do-finish && $(ORFS) do-gds'

PLACED := $(WORK)/placed.odb
CHECK := openroad -no_init -exit scripts/check_floorplan.tcl

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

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


# Checks of a final layout, each with a bad case that it must reject. They run on release 1.0 (build/mbd,
# targets as named) and on the release 1.1 ECO (build/mbd_eco1, targets ending in -eco1).
VIEWS_INPUTS = flow/views.tcl flow/views_setup.tcl flow/setup.tcl $(wildcard constraints/*.sdc) scripts/views \
	scripts/clock_report scripts/clock_report.tcl flow/clock_targets.tcl

# $(1): target suffix, $(2): work folder, $(3): stage that makes the final layout, $(4): folder of the mode files,
# $(5): folder of the view session scripts, $(6): clk_core's functional period in ps, $(7): the views' own inputs
define layout_checks
.PHONY: clock-report$(1) clock-report-bad$(1) hold-buffers$(1) hold-buffers-bad$(1) vt-share$(1) vt-share-bad$(1) \
	check-final-floorplan$(1) scan-sim$(1) scan-sim-bad$(1) reset-sim$(1) reset-sim-bad$(1) port-timing$(1) \
	port-timing-bad$(1) views$(1) views-bad$(1) model-check$(1) model-check-bad$(1)

clock-report$(1): $(3)
	scripts/clock_report --db $(2)/results/6_final.odb --spef $(2)/results/6_final.spef --constraints $(4) \
		--report $(2)/reports/clock_report.txt

clock-report-bad$(1): $(3)
	@if scripts/clock_report --db $(2)/results/6_final.odb --spef $(2)/results/6_final.spef --patch tests/cases/late_clock_pin.tcl \
		--constraints $(4) --report $(2)/reports/clock_report_bad.txt > $(2)/reports/clock_report_bad.log 2>&1; then \
		echo "clock-report-bad$(1): a late clock pin passed" >&2; exit 1; fi
	@grep "MISS SS func clk_core: insertion" $(2)/reports/clock_report_bad.txt
	@echo "clock-report-bad$(1): failed as expected"

hold-buffers$(1): $(3)
	scripts/hold_buffers $(2)/results/6_final.odb

hold-buffers-bad$(1): $(3)
	@if scripts/hold_buffers $(2)/results/6_final.odb tests/cases/heavy_hold_repair.tcl > $(2)/reports/hold_buffers_bad.log 2>&1; then \
		echo "hold-buffers-bad$(1): 12% of hold buffers passed" >&2; exit 1; fi
	@grep "MISS hold" $(2)/reports/hold_buffers_bad.log
	@echo "hold-buffers-bad$(1): failed as expected"

vt-share$(1): $(3)
	scripts/vt_share $(2)/results/6_final.odb

vt-share-bad$(1): $(3)
	@if scripts/vt_share $(2)/results/6_final.odb tests/cases/slvt_heavy.tcl > $(2)/reports/vt_share_bad.log 2>&1; then \
		echo "vt-share-bad$(1): 30% of SLVT passed" >&2; exit 1; fi
	@grep "MISS slvt" $(2)/reports/vt_share_bad.log
	@echo "vt-share-bad$(1): failed as expected"

check-final-floorplan$(1): $(3)
	MBD_CHECK_DB=$(2)/results/6_final.odb $(CHECK)

# Scan shift through every chain, and the four-state reset, on the final netlist
scan-sim$(1): $(3)
	scripts/scan_sim $(2)/results/6_final.v

reset-sim$(1): $(3)
	scripts/reset_sim $(2)/results/6_final.v

# Each bad netlist must fail its simulation with the message its case names
scan-sim-bad$(1): SIMULATION := scan_sim
reset-sim-bad$(1): SIMULATION := reset_sim
scan-sim-bad$(1) reset-sim-bad$(1): $(3)
	@for case in tests/cases/$$(SIMULATION)_*.py; do \
		name=$$$$(basename $$$$case .py); \
		expect=$$$$(sed -n 's/^# expect: //p' $$$$case); \
		if scripts/$$(SIMULATION) $(2)/results/6_final.v --patch $$$$case --work $(2)/reports/$$$$name > $(2)/reports/$$$$name.log 2>&1; \
			then echo "$$$$case: a bad netlist passed" >&2; exit 1; fi; \
		grep -q "$$$$expect" $(2)/reports/$$$$name.log || \
			{ echo "$$$$case: failed without $$$$expect, see $(2)/reports/$$$$name.log" >&2; exit 1; }; \
		echo "$$$$case: failed with $$$$expect"; \
	done

# Port paths against the neighbours' clock insertion instead of our own mean arrival
port-timing$(1): $(3)
	scripts/port_timing --db $(2)/results/6_final.odb --spef $(2)/results/6_final.spef --constraints $(4) \
		--report $(2)/reports/port_timing.txt

port-timing-bad$(1): $(3)
	@if scripts/port_timing --db $(2)/results/6_final.odb --spef $(2)/results/6_final.spef --patch tests/cases/early_port_register.tcl \
		--constraints $(4) --report $(2)/reports/port_timing_bad.txt > $(2)/reports/port_timing_bad.log 2>&1; then \
		echo "port-timing-bad$(1): an exp_data register on the clock pin passed" >&2; exit 1; fi
	@grep "MISS SS clk_core output hold: .* at exp_data\[0\]," $(2)/reports/port_timing_bad.txt
	@echo "port-timing-bad$(1): failed as expected"

# Hand-off views of the final layout for chip integration, and their timing models held to the flat timing
views$(1): $(3)
	@MBD_WORK=$(2) flow/stage.sh views $(2)/views/mbd.lef final "$(SETTINGS) $(6)" $(VIEWS_INPUTS) $(7) -- \
		scripts/views --results $(2)/results --out $(2)/views --work $(2)/reports/views --session $(5)/views.tcl \
		--core-period $(6)

# Each bad abstract must fail the views' checks with the message its case names
views-bad$(1): views$(1)
	@for case in tests/cases/views_*.py; do \
		name=$$$$(basename $$$$case .py); \
		expect=$$$$(sed -n 's/^# expect: //p' $$$$case); \
		if scripts/views --check --results $(2)/results --out $(2)/views --work $(2)/reports/views --patch $$$$case \
			--session $(5)/views.tcl --core-period $(6) \
			> $(2)/reports/$$$$name.log 2>&1; then echo "$$$$case: a bad abstract passed" >&2; exit 1; fi; \
		grep -q "$$$$expect" $(2)/reports/$$$$name.log || \
			{ echo "$$$$case: failed without $$$$expect, see $(2)/reports/$$$$name.log" >&2; exit 1; }; \
		echo "$$$$case: failed with $$$$expect"; \
	done

model-check$(1): views$(1)
	scripts/model_check --db $(2)/results/6_final.odb --views $(2)/views --views-setup $(5)/views_setup.tcl \
		--report $(2)/reports/model_check.txt

# The check must reject a model whose setup arc on one descriptor input is 50 ps late, and an early model
# that holds the late clock-to-output arcs
model-check-bad$(1): views$(1)
	@if scripts/model_check --db $(2)/results/6_final.odb --views $(2)/views --patch tests/cases/model_check_late_arc.py \
		--views-setup $(5)/views_setup.tcl \
		--report $(2)/reports/model_check_bad.txt > $(2)/reports/model_check_bad.log 2>&1; then \
		echo "model-check-bad$(1): a late setup arc passed" >&2; exit 1; fi
	@grep "MISS SS setup dsc_len" $(2)/reports/model_check_bad.txt
	@if scripts/model_check --db $(2)/results/6_final.odb --views $(2)/views --patch tests/cases/model_check_early_as_late.py \
		--views-setup $(5)/views_setup.tcl \
		--report $(2)/reports/model_check_bad_early.txt > $(2)/reports/model_check_bad_early.log 2>&1; then \
		echo "model-check-bad$(1): an early model with the late clock-to-output passed" >&2; exit 1; fi
	@grep "MISS SS hold exp_valid" $(2)/reports/model_check_bad_early.txt
	@echo "model-check-bad$(1): failed as expected"
endef

$(eval $(call layout_checks,,build/mbd,final,constraints,flow,1000,))
$(eval $(call layout_checks,-eco1,build/mbd_eco1,eco1-final,constraints,flow,1000,))
$(eval $(call layout_checks,-1100mhz,$(GRADE),grade-final,constraints_1100mhz,flow_1100mhz,908,\
	$(wildcard constraints_1100mhz/*.sdc) flow_1100mhz/views.tcl flow_1100mhz/views_setup.tcl))

LAYOUT_CHECKS := port-timing port-timing-bad views views-bad model-check model-check-bad check-final-floorplan clock-report \
	clock-report-bad hold-buffers hold-buffers-bad vt-share vt-share-bad scan-sim scan-sim-bad reset-sim reset-sim-bad

# The topk table after its post-freeze tree change, against the table at freeze; the bad case moves a tie
.PHONY: topk-equiv topk-equiv-bad
topk-equiv:
	scripts/topk_equiv --work $(WORK)/topk_equiv

topk-equiv-bad:
	@if scripts/topk_equiv --patch tests/cases/topk_equiv_tie_to_right.sed --work $(WORK)/topk_equiv_bad \
		> $(WORK)/topk_equiv_bad.log 2>&1; then echo "topk-equiv-bad: a changed tie passed" >&2; exit 1; fi
	@grep "FAIL, not shown equivalent" $(WORK)/topk_equiv_bad.log
	@echo "topk-equiv-bad: failed as expected"

# Sign-off's one surviving mutant of the export (tag_last[1] loading in reset) against the design, after a
# core reset of the minimum length; each bad case must fail with the assertion its case names
.PHONY: mutant-proof mutant-proof-bad
mutant-proof:
	scripts/mutant_proof --work $(WORK)/mutant_proof

mutant-proof-bad:
	@for case in tests/cases/mutant_proof_*.sed; do \
		name=$$(basename $$case .sed); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		if scripts/mutant_proof --patch $$case --work $(WORK)/$$name > $(WORK)/$$name.log 2>&1; then \
			echo "$$case: a bad miter passed" >&2; exit 1; fi; \
		grep -qF "$$expect" $(WORK)/$$name.log -r $(WORK)/$$name || \
			{ echo "$$case: failed without $$expect, see $(WORK)/$$name.log" >&2; exit 1; }; \
		echo "$$case: failed with $$expect"; \
	done

# The release 1.1 bench against hand-made bad variants of the patched register file, since no drawn mutant
# falls on the change's lines; every variant must fail with its text, and a variant that changes only a
# comment must be reported as missed
.PHONY: bench-variants bench-variants-bad
bench-variants:
	scripts/bench_variants

bench-variants-bad:
	@if scripts/bench_variants tests/cases/bench_variants_comment_only.sed > $(ECO1)/bench_variants_bad.log 2>&1; then \
		echo "bench-variants-bad: a comment-only variant passed as caught" >&2; exit 1; fi
	@grep "MISSED" $(ECO1)/bench_variants_bad.log
	@echo "bench-variants-bad: failed as expected"

# Release 1.1's views against release 1.0's: the abstract must not change, and the arcs' changes are reported;
# the bad case moves one pin of the abstract
.PHONY: compare-views-eco1 compare-views-eco1-bad
compare-views-eco1: views views-eco1
	scripts/compare_views build/mbd/views $(ECO1)/views $(ECO1)/reports/compare_views.txt

compare-views-eco1-bad: views views-eco1
	@if scripts/compare_views build/mbd/views $(ECO1)/views $(ECO1)/reports/compare_views_bad.txt \
		--patch tests/cases/compare_views_moved_pin.py > $(ECO1)/reports/compare_views_bad.log 2>&1; then \
		echo "compare-views-eco1-bad: a moved pin passed" >&2; exit 1; fi
	@grep "FAIL pin irq differs" $(ECO1)/reports/compare_views_bad.log
	@echo "compare-views-eco1-bad: failed as expected"

# The AHB bridge through resets of either domain, with slow reset and toggle wires and late synchronizer
# stages; each bad case must fail with the text its case names
.PHONY: ahb-reset-race ahb-reset-race-bad
ahb-reset-race:
	scripts/ahb_reset_race --work $(WORK)/ahb_reset_race

ahb-reset-race-bad:
	@mkdir -p $(WORK)
	@for case in tests/cases/ahb_reset_race_*.sed; do \
		name=$$(basename $$case .sed); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		[ -n "$$expect" ] || { echo "$$case: no expected text" >&2; exit 1; }; \
		if scripts/ahb_reset_race --patch $$case --work $(WORK)/$$name > $(WORK)/$$name.log 2>&1; then \
			echo "$$case: a bad bridge passed" >&2; exit 1; fi; \
		grep -qF "$$expect" $(WORK)/$$name.log || \
			{ echo "$$case: failed without $$expect, see $(WORK)/$$name.log" >&2; exit 1; }; \
		echo "$$case: failed with $$expect"; \
	done

# A release run adds SIGNOFF_ARGS=--record, whose figures runs/signoff.csv then keeps
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-run signoff-run-eco1

signoff-run: final
	signoff run signoff/mbd.toml -D work=$(WORK) -j 8 $(SIGNOFF_ARGS)

signoff-run-eco1: eco1-final
	signoff run signoff/mbd_eco1.toml -j 8 $(SIGNOFF_ARGS)

# Release 1.0 and then release 1.1, each with its sign-off run and every project check, each run to its end
SIGNOFF_STEPS := signoff-run topk-equiv topk-equiv-bad mutant-proof mutant-proof-bad ahb-reset-race ahb-reset-race-bad \
	$(LAYOUT_CHECKS) \
	signoff-run-eco1 eco1-check-change-bad frame-count-proof frame-count-proof-bad bench-variants bench-variants-bad \
	$(addsuffix -eco1,$(LAYOUT_CHECKS)) compare-views-eco1 compare-views-eco1-bad

# Each step runs to its end, and the target fails if any step failed. $(1): target, $(2): steps
define run_steps
	@failed=""; \
	for step in $(2); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed" >&2; exit 1; fi; \
	echo "$(1): every step passed"
endef

signoff: final
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

# Release 1.1: continuous capture, made as an ECO on the released layout. The frozen design stays as it is;
# the patches in eco/ apply to a copy of its sources, which every release 1.1 step reads.
ECO1 := build/mbd_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco1-src
eco1-src:
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl model tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	@python3 eco/copy_design.py design.json $(ECO1_SRC) > $(ECO1_SRC)/design.json
	@echo "eco1-src: $(ECO1_SRC) patched with $(notdir $(ECO1_PATCHES))"

# The ECO's own work folder, with the released final database as its start
ECO1_RESULTS := $(ECO1)/results
ECO1_REPORTS := $(ECO1)/reports
ORFS_ECO1 := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO1) NUM_CORES=$(NUM_CORES) MBD_DESIGN_JSON=$(ECO1_SRC)/design.json \
	RESULTS_DIR=$(ECO1_RESULTS) LOG_DIR=$(ECO1)/logs REPORTS_DIR=$(ECO1_REPORTS) OBJECTS_DIR=$(ECO1)/objects
ECO1_STAGE := MBD_WORK=$(ECO1) flow/stage.sh
ECO1_ENV := ECO1_CHANGE=$(ECO1)/change/change.v ECO1_POINTS=$(ECO1)/change/points.tcl \
	ECO1_SYNTH=$(ECO1)/synth/results/1_synth.v

.PHONY: eco1-synth eco1-change eco1-place eco1-route eco1-final eco1

# The patched RTL through the frozen synthesis, for its register names and for sign-off's equivalence
eco1-synth: eco1-src
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO1_SRC)/design.json WORK=$(ECO1)/synth

# The change's own netlist; the released net that it cuts open and the gates that form the same command
# again; and the patched synthesis with the released netlist's register names, which sign-off's equivalence
# check reads (eco/align_names.py)
ECO1_ALIGNED := $(ECO1)/synth/results/1_synth_aligned.v

eco1-change: eco1-synth final
	@$(ECO1_STAGE) change $(ECO1)/change/points.tcl "" "$(SETTINGS)" eco/change.sv eco/change_synth.tcl eco/locate.py \
		eco/netsim.py eco/align_names.py $(RESULTS)/6_final.v $(ECO1)/synth/results/1_synth.v -- \
		sh -c 'mkdir -p $(ECO1)/change && \
		ECO1_CHANGE_OUT=$(ECO1)/change/change.v yosys -q -c eco/change_synth.tcl -l $(ECO1)/change/synth.log > /dev/null && \
		python3 eco/align_names.py $(RESULTS)/6_final.v $(ECO1)/synth/results/1_synth.v $(ECO1_ALIGNED) \
			$(ECO1)/change/align_names.rpt && \
		python3 eco/locate.py --netlist $(RESULTS)/6_final.v --out $(ECO1)/change/points.tcl'

ECO1_PLACE_INPUTS = eco/eco1.tcl eco/check_change.py eco/netsim.py flow/setup.tcl flow/flow.sdc $(wildcard constraints/*.sdc) $(ECO1)/change/change.v \
	$(ECO1)/change/points.tcl $(ECO1)/synth/results/1_synth.v $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef

eco1-place: eco1-change
	@$(ECO1_STAGE) place $(ECO1_RESULTS)/5_1_eco1.odb change "$(SETTINGS)" $(ECO1_PLACE_INPUTS) -- \
		sh -c 'mkdir -p $(ECO1_RESULTS) && cp $(RESULTS)/6_final.odb $(ECO1_RESULTS)/0_start.odb && \
		cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/0_start.sdc && cp $(RESULTS)/6_final.spef $(ECO1_RESULTS)/0_start.spef && \
		rm -f $(ECO1_RESULTS)/5_1_eco1.odb && \
		$(ECO1_ENV) $(ORFS_ECO1) DONT_USE_CELLS="$$MBD_DONT_USE" run RUN_SCRIPT=eco/eco1.tcl RUN_LOG_NAME_STEM=5_1_eco1 && \
		test -f $(ECO1_RESULTS)/5_1_eco1.odb && \
		python3 eco/check_change.py $(ECO1_RESULTS)/5_1_eco1.v $(ECO1_ALIGNED) $(ECO1_REPORTS)/eco1_check_change.rpt'

# The check must fail on a patch of the command net alone
.PHONY: eco1-check-change-bad
eco1-check-change-bad: eco1-place
	@if python3 eco/check_change.py $(ECO1_RESULTS)/5_1_eco1.v $(ECO1_ALIGNED) $(ECO1_REPORTS)/eco1_check_change_bad.rpt \
		--undo-pins $(ECO1)/change/points.tcl $(RESULTS)/6_final.v; then \
		echo "eco1-check-change-bad: the command net alone passed" >&2; exit 1; fi
	@grep -q "u_trigger/state" $(ECO1_REPORTS)/eco1_check_change_bad.rpt || \
		{ echo "eco1-check-change-bad: failed without a trigger state point" >&2; exit 1; }
	@echo "eco1-check-change-bad: failed as expected"

# A routing that ends with violations on the ECO's nets (FLW-1201) is followed by eco/eco1_release.py, which lets
# go the held nets around them, and by one more routing; the first routing's reports are kept as *_first.rpt
eco1-route: eco1-place
	@$(ECO1_STAGE) route $(ECO1_RESULTS)/5_route.odb place "$(SETTINGS)" eco/fix_kept.py eco/eco1_route.tcl \
		eco/eco1_release.py -- \
		sh -c 'rm -f $(ECO1_RESULTS)/5_route.odb $(ECO1_REPORTS)/eco1_drc.rpt $(ECO1_REPORTS)/*_first.rpt \
			$(ECO1_REPORTS)/eco1_release.rpt $(ECO1)/logs/5_3_eco1_route_again.log && \
		openroad -python -no_init -exit eco/fix_kept.py $(ECO1_RESULTS)/5_1_eco1.odb $(ECO1_RESULTS)/5_1_eco1_held.odb && \
		if ! $(ORFS_ECO1) DONT_USE_CELLS="$$MBD_DONT_USE" run RUN_SCRIPT=eco/eco1_route.tcl RUN_LOG_NAME_STEM=5_2_eco1_route; then \
			cp $(ECO1_REPORTS)/eco1_drc.rpt $(ECO1_REPORTS)/eco1_drc_first.rpt && \
			cp $(ECO1_REPORTS)/eco1_route_rounds.rpt $(ECO1_REPORTS)/eco1_route_rounds_first.rpt && \
			openroad -python -no_init -exit eco/eco1_release.py $(ECO1_RESULTS)/5_1_eco1_held.odb \
				$(ECO1_REPORTS)/eco1_drc_first.rpt $(ECO1)/logs/5_2_eco1_route.log $(ECO1_REPORTS)/eco1_release.rpt && \
			$(ORFS_ECO1) DONT_USE_CELLS="$$MBD_DONT_USE" run RUN_SCRIPT=eco/eco1_route.tcl RUN_LOG_NAME_STEM=5_3_eco1_route_again; \
		fi && \
		test -f $(ECO1_RESULTS)/5_route.odb && cp $(ECO1_RESULTS)/0_start.sdc $(ECO1_RESULTS)/5_route.sdc'

# The frozen flow's final stage on the ECO's routed database
eco1-final: eco1-route
	@$(ECO1_STAGE) final $(ECO1_RESULTS)/6_final.gds route "$(SETTINGS)" $(FINAL_INPUTS) -- \
		sh -c '$(ORFS_ECO1) DONT_USE_CELLS="$$MBD_DONT_USE" do-finish && $(ORFS_ECO1) do-gds'

eco1: eco1-final


# The frame count's wrap, which no bench run reaches, proved on the patched register file from any start
# value; the bad case saturates the count
.PHONY: frame-count-proof frame-count-proof-bad
frame-count-proof: eco1-src
	eco/proof/run $(ECO1_SRC) $(ECO1)/proof

frame-count-proof-bad: eco1-src
	@if eco/proof/run $(ECO1_SRC) $(ECO1)/proof_bad tests/cases/frame_count_saturates.sed > $(ECO1)/proof_bad.log 2>&1; then \
		echo "frame-count-proof-bad: a saturating count passed" >&2; exit 1; fi
	@grep "failed frame_end_counts" $(ECO1)/proof_bad.log
	@echo "frame-count-proof-bad: failed as expected"


# The 1.1 GHz grade: release 1.1's function, implemented again from synthesis with clk_core at 908 ps, in its
# own work folder. Its stages are release 1.0's with the grade's configuration, and its own repair on the
# extracted layout takes the place of release 1.0's ECO stage (plan section on the grade's repair).
GRADE_SRC := $(GRADE)/src
GRADE_MAKE := $(MAKE) --no-print-directory WORK=$(GRADE) DESIGN_JSON=$(GRADE_SRC)/design.json \
	FLOW_CONFIG=flow_1100mhz/config.mk GRADE_CONFIG_INPUTS="flow_1100mhz/config.mk" \
	GRADE_SDC_INPUTS="$(wildcard constraints_1100mhz/*.sdc)" FINAL_FROM=repair SIGNOFF_CONFIG=signoff/mbd_1100mhz.toml

.PHONY: grade-src grade-place grade-early grade-check-floorplan grade-cts grade-grt grade-route grade-repair grade-final

# Release 1.1's sources, patched as for the ECO, with the grade's clock in the design description. The copy is
# made again only when a source is newer, since the grade's checks read it side by side in CI.
GRADE_SOURCES := design.json $(shell find rtl model tb -type f) $(ECO1_PATCHES) eco/copy_design.py flow_1100mhz/design_json.py

grade-src: $(GRADE_SRC)/design.json

$(GRADE_SRC)/design.json: $(GRADE_SOURCES)
	@$(MAKE) --no-print-directory eco1-src ECO1_SRC=$(GRADE_SRC) > /dev/null
	@python3 eco/copy_design.py design.json $(GRADE_SRC) | python3 flow_1100mhz/design_json.py > $@.new
	@mv $@.new $@
	@echo "grade-src: $(GRADE_SRC) patched, clk_core at 908 ps"

grade-place: grade-src
	@$(GRADE_MAKE) place

grade-early: grade-place
	@$(GRADE_MAKE) early

grade-check-floorplan: grade-place
	@$(GRADE_MAKE) check-floorplan

grade-cts grade-grt grade-route grade-repair grade-final: grade-src
	@$(GRADE_MAKE) $(subst grade-,,$@)

# Release 1.1's bench variants with the grade's sources and sign-off configuration, at 908 ps
.PHONY: bench-variants-1100mhz bench-variants-bad-1100mhz
bench-variants-1100mhz:
	scripts/bench_variants --grade

bench-variants-bad-1100mhz:
	@mkdir -p $(GRADE)
	@if scripts/bench_variants --grade tests/cases/bench_variants_comment_only.sed > $(GRADE)/bench_variants_bad.log 2>&1; then \
		echo "bench-variants-bad-1100mhz: a comment-only variant passed as caught" >&2; exit 1; fi
	@grep "MISSED" $(GRADE)/bench_variants_bad.log
	@echo "bench-variants-bad-1100mhz: failed as expected"

# Sign-off of the grade alone, with release 1.0's floorplan for the pin comparison
.PHONY: signoff-run-1100mhz signoff-1100mhz compare-views-1100mhz compare-views-1100mhz-bad
signoff-run-1100mhz: grade-final floorplan
	signoff run signoff/mbd_1100mhz.toml -D work=$(GRADE) -j 8 $(SIGNOFF_ARGS)

GRADE_SIGNOFF_STEPS := signoff-run-1100mhz $(addsuffix -1100mhz,$(LAYOUT_CHECKS)) bench-variants-1100mhz \
	bench-variants-bad-1100mhz

signoff-1100mhz: grade-final
	$(call run_steps,signoff-1100mhz,$(GRADE_SIGNOFF_STEPS))

# The grade's views against release 1.1's, once both are built: the abstract must be the same
compare-views-1100mhz: views-eco1 views-1100mhz
	scripts/compare_views $(ECO1)/views $(GRADE)/views $(GRADE)/reports/compare_views.txt

compare-views-1100mhz-bad: views-eco1 views-1100mhz
	@if scripts/compare_views $(ECO1)/views $(GRADE)/views $(GRADE)/reports/compare_views_bad.txt \
		--patch tests/cases/compare_views_moved_pin.py > $(GRADE)/reports/compare_views_bad.log 2>&1; then \
		echo "compare-views-1100mhz-bad: a moved pin passed" >&2; exit 1; fi
	@grep "FAIL pin irq differs" $(GRADE)/reports/compare_views_bad.log
	@echo "compare-views-1100mhz-bad: failed as expected"
