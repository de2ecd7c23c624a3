# mbd implementation flow (ORFS) up to placement, and its checks
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
DESIGN_JSON ?= design.json
WORK := build/mbd
RESULTS := $(WORK)/results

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

.PHONY: synth floorplan place early check-floorplan check-floorplan-bad check-flow-guards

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
