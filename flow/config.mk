PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow

# DESIGN
export DESIGN_NAME = rigaudon_lta
export DESIGN_NICKNAME = rigaudon_lta
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7

NUM_LANES ?= 5
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                $(PROJECT_ROOT)/design.json)
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))
export VERILOG_TOP_PARAMS = NUM_LANES $(NUM_LANES)
export SDC_FILE = $(FLOW_DIR)/constraints/func.sdc

# The flow times one SDC with scan_en free, so shift paths get hold repair too.
export FLOW_SCAN_EN_FREE = 1
export FLOW_SDC = $(SDC_FILE)

# Bank macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# CORNERS
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and the second ABC pass give slow
# arithmetic at this clock, so adders are left to the final ABC mapping.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943
export POST_SYNTH_TCL = $(FLOW_DIR)/synth/connect_scan_enable.tcl

# FLOORPLAN
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.4
export CORE_MARGIN = 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export LANE_ROW_DENSITY = 0.60
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_placement.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/taps.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/power_grid.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
# Port budgets follow the built tree, so the SDC is read again after it and
# the repair runs from the hook.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl

# FINISH
# The bank macro has no layout of its own.
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_timing.tcl
