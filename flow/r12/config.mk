PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PROJECT_ROOT)/flow
R12_DIR := $(FLOW_DIR)/r12

# DESIGN
export DESIGN_NAME = rigaudon_lta
export DESIGN_NICKNAME = rigaudon_lta
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform_r12/asap7

NUM_LANES ?= 5
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                $(PROJECT_ROOT)/design.json)
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(PROJECT_ROOT)/$(file)))
export VERILOG_TOP_PARAMS = NUM_LANES $(NUM_LANES)
export SDC_FILE = $(FLOW_DIR)/constraints/func.sdc

# The flow times one SDC with scan_en free, so shift paths get hold repair too.
export FLOW_SCAN_EN_FREE = 1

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
export POST_RESIZE_TCL = $(R12_DIR)/scripts/place_repair.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
# Port budgets follow the built tree, so the SDC is read again after it and
# the repair runs from the hook.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(R12_DIR)/scripts/post_cts.tcl

# Power recovery floor of the tree stage: the +21.9 ps setup goal plus three
# standard deviations of the placement estimate's error on the built tree
# (13.7 ps, flow/r12/stage_margins.toml)
export RECOVERY_FLOOR_CTS_PS = 63.0

# From the tree on, the SDC is read through flow/r12/flow.sdc, which leaves
# the hold of the crossings between clk and csr_clk to a step of its own.
export FLOW_SDC = $(R12_DIR)/flow.sdc

# The tree builder takes the clock gates as macro sinks and by default
# groups them four to a buffer over up to 67 um. Gates that feed each other
# then sit on different buffers, up to 25 ps apart at the fast corner. At
# 20 um the gated-transfer skew over 5 ps fell from 721 to 242 transfers at
# the clock tree stage. The tree's 502 dummy loads of release 1.1 balanced
# leaf wires at 0.37 mW of their own and more in the buffers that drive
# them. Without them the tree drew 0.62 mW less at TT, and the transfers
# over 5 ps fell to 207. CTS_ARGS replaces the flow's arguments, so those
# are given again.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -macro_clustering_max_diameter 20 -macro_clustering_size 4 -dont_use_dummy_load

# Hold margin: the worst optimistic gap between the flow's two-corner hold
# and sign-off on register paths at FF, the corner where hold binds (8.7 ps,
# runs record "Power and area survey"). Port paths and crossings are timed
# one corner at a time after global routing.
export HOLD_SLACK_MARGIN = 9

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(R12_DIR)/scripts/pre_global_route.tcl

# Power recovery floor: the +21.9 ps setup goal plus three standard
# deviations of the global-route estimate's error (8.2 ps)
export RECOVERY_FLOOR_PS = 46.5

export POST_GLOBAL_ROUTE_TCL = $(R12_DIR)/scripts/corner_hold.tcl
export PORT_HOLD_FLOOR_PS = 2
export HOLD_SDC_DIR = $(FLOW_DIR)/constraints

# FINISH
# The bank macro has no layout of its own.
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_timing.tcl
