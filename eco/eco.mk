# PORT TIMING AND PIN NETS
# Port paths are timed by the boundary ECO's scripts, one mode and one
# corner a session.
ECO_WORK := $(BUILD)/eco
ECO_TIMING := $(ECO_WORK)/timing
ECO_CORNERS := SS FF
ECO_MODES := func shift
ECO_TIMING_FILES = $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(ECO_TIMING)/$(1)_$(mode)_$(corner).txt))

# Pin-net bound and port hold, from the specification's floorplan section on
# port buffers
ECO_PIN_NET_BOUND_FF := 3.4
ECO_PORT_HOLD_PS := 2.0

# The five-lane block's final database holds RVT cells as well
# (R12_ROUTED_VT), so its port timing loads them.
$(ECO_WORK)/flow_files.txt: $(PLATFORM_DIR)/config.mk flow/config.mk flow/r12/r12.mk eco/eco.mk
	@mkdir -p $(@D)
	$(ORFS) ASAP7_USE_VT='$(R12_ROUTED_VT)' print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
	  print-PLATFORM_TCL print-FASTROUTE_TCL print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER \
	  print-HOLD_BUF_CELL print-FILL_CELLS > $@.tmp
	mv $@.tmp $@

# database tag, database, SPEF
define port_figures
$(ECO_TIMING)/$(1)_%.txt: $(2) $(3) $(ECO_WORK)/flow_files.txt eco/port_timing.tcl flow/constraints/func.sdc \
  flow/constraints/shift.sdc
	@mkdir -p $$(@D)
	ECO_ODB=$(2) ECO_SPEF=$(3) ECO_MODE=$$(word 1,$$(subst _, ,$$*)) ECO_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  ECO_FLOW_FILES=$(ECO_WORK)/flow_files.txt ECO_TIMING=$$@ \
	  openroad -exit -no_splash -threads 1 eco/port_timing.tcl > $$(@:.txt=.log) 2>&1 || { tail -20 $$(@:.txt=.log); exit 1; }

$(ECO_WORK)/pin_nets_$(1).tsv: $(2) $(3) eco/pin_nets.tcl
	@mkdir -p $$(@D)
	PIN_NETS_ODB=$(2) PIN_NETS_SPEF=$(3) PIN_NETS_TABLE=$$@ \
	  openroad -exit -no_splash -threads 1 eco/pin_nets.tcl > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); exit 1; }
endef
