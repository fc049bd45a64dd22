# The four-lane derivative is built by the release 1.2 flow. Only the design,
# its platform folder and its margin record differ.
include $(dir $(lastword $(MAKEFILE_LIST)))../r12/config.mk

L4_DIR := $(FLOW_DIR)/l4

# DESIGN
export DESIGN_NAME = rigaudon_lta_l4
export DESIGN_NICKNAME = rigaudon_lta_l4
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform_l4/asap7

# The wrapper fixes the lane count, so the top takes no parameter.
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
              $(PROJECT_ROOT)/designs/rigaudon_lta_l4.json)
export VERILOG_TOP_PARAMS =

# STAGE MARGINS
export STAGE_MARGIN_FILE = $(L4_DIR)/stage_margins.toml

# POWER GRID
# Release 1.2's grid with a second set of M7, M8 and M9 straps, because the
# narrower die takes two bump columns per rail where the five-lane die takes
# three (specification, section "Four-lane derivative").
export PDN_TCL = $(L4_DIR)/power_grid.tcl

# PORT-REGISTER GATES
# The gates of the product input and skid registers span all four lanes,
# and the tree builder clocked their registers 37 to 46 ps ahead of the
# mean at SS on the release 1.3 run, against the specification's 40 ps.
# Each such gate gets delay buffers at its clock pin until its port
# registers are within half of that bound (flow/r12/scripts/port_gates.tcl).
export PORT_GATE_ALLOWANCE_PS = 20
export PORT_GATE_BUFFER = BUFx2_ASAP7_75t_L
export PORT_GATE_MAX_BUFFERS = 3
export PORT_GATE_CORNER = slow

# PORT HOLD
# The port-hold step after global routing reads the SDC after the
# parasitic estimate, as sign-off does, so that its port delays refer to
# the same mean clock arrival (flow/r12/scripts/corner_hold_timing.tcl).
export HOLD_ESTIMATE_FIRST = 1
