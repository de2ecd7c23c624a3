# ORFS design configuration for mbd, by stage
export DESIGN_NAME = mbd
export DESIGN_NICKNAME = mbd
export PLATFORM = asap7

MBD_FLOW = flow
MBD_DESIGN_JSON ?= design.json
export MBD_DESIGN_JSON

# Libraries: LVT first (flops and clock buffers), RVT for the port drivers, SLVT for critical paths
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners: SS for synthesis and setup, FF for hold
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export VERILOG_FILES = $(shell python3 $(MBD_FLOW)/design_files.py $(MBD_DESIGN_JSON))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIER_SEPARATOR = /
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_CANONICALIZE_TCL = $(MBD_FLOW)/synth_keep.tcl
export SDC_FILE = $(MBD_FLOW)/flow.sdc
export POST_SYNTH_TCL = $(MBD_FLOW)/synth_report.tcl
export MBD_SDC = constraints/mbd_flow.sdc

# Floorplan: outline from the synthesized area, own pins, macros, taps and grid (settings in setup.tcl)
export PRE_FLOORPLAN_TCL = $(MBD_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(MBD_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(MBD_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MBD_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(MBD_FLOW)/macros_check.tcl
export TAPCELL_TCL = $(MBD_FLOW)/tapcell.tcl
export PDN_TCL = $(MBD_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MBD_FLOW)/pdn_check.tcl
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(MBD_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(MBD_FLOW)/place_report.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and finishing live in files of their own, which only those stages hash
include $(MBD_FLOW)/config_cts.mk
include $(MBD_FLOW)/config_route.mk
