# FOUR-LANE DERIVATIVE
# rigaudon_lta_l4 is built by the release 1.2 flow into its own results and
# platform folders, with its own margin record. It runs on fewer threads so
# that both products can be built side by side.
L4_THREADS := 6

$(eval $(call product_flow,l4,L4,flow/l4/config.mk,rigaudon_lta_l4,base,$(L4_THREADS),designs/rigaudon_lta_l4.json,flow/l4/stage_margins.toml,4,flow/l4/layer_rc.tcl))

L4_TOP := rigaudon_lta_l4
L4_LANES := 4
L4_SIGNOFF := $(BUILD)/signoff/rigaudon_lta_l4
L4_CHECKS := $(BUILD)/checks/l4
L4_VIEWS := $(BUILD)/views_l4

# FLOW FILES
# Libraries, routing layers and cell lists as the derivative's flow sees
# them, for the port timing and the sessions of the ECO. The list is written
# again when this file changes, since an older list may lack a setting
# that a later session reads.
L4_FLOW_FILES := $(L4_CHECKS)/flow_files.txt

$(L4_FLOW_FILES): $(L4_PLATFORM_DIR)/config.mk $(L4_CONFIG) flow/l4/l4.mk
	@mkdir -p $(@D)
	$(ORFS_L4) print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
	  print-PLATFORM_TCL print-FASTROUTE_TCL print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
	  print-MIN_CLK_ROUTING_LAYER print-HOLD_BUF_CELL print-FILL_CELLS > $@.tmp
	mv $@.tmp $@

# PORT TIMING AND PIN NETS
# Port paths are timed by the scripts of the boundary ECO, one mode and one
# corner a session, but with the derivative's own platform and into its own
# folders, so that release 1.2's check can run beside this one.
# timing folder, tag, results folder, pin-net table
define l4_port_figures
$(1)/$(2)_%.txt: $(3)/6_final.odb $(3)/6_final.spef $(L4_FLOW_FILES) eco/port_timing.tcl flow/constraints/func.sdc \
  flow/constraints/shift.sdc
	@mkdir -p $$(@D)
	ECO_ODB=$(3)/6_final.odb ECO_SPEF=$(3)/6_final.spef ECO_MODE=$$(word 1,$$(subst _, ,$$*)) \
	  ECO_CORNER=$$(word 2,$$(subst _, ,$$*)) ECO_FLOW_FILES=$(L4_FLOW_FILES) ECO_TIMING=$$@ \
	  openroad -exit -no_splash -threads 1 eco/port_timing.tcl > $$(@:.txt=.log) 2>&1 || { tail -20 $$(@:.txt=.log); exit 1; }

$(4): $(3)/6_final.odb $(3)/6_final.spef eco/pin_nets.tcl
	@mkdir -p $$(@D)
	PIN_NETS_ODB=$(3)/6_final.odb PIN_NETS_SPEF=$(3)/6_final.spef PIN_NETS_TABLE=$$@ \
	  openroad -exit -no_splash -threads 1 eco/pin_nets.tcl > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); exit 1; }
endef

# POST-ROUTE ECO
# Sets L4_LAYOUT, the results folder of the layout that the derivative is
# signed off on.
include flow/l4/eco.mk

# TARGET CHECKS
# Port hold at SS and FF in both modes, each timed in a session of its own,
# pin nets, the hold buffers by class and the SLVT share, all on the ECO's
# layout. The derivative has no hold-buffer bound, so their table is a
# figure. The SLVT bound is the specification's, not release 1.2's recovery
# goal.
L4_SLVT_PCT_MAX := 32
L4_TIMING := $(L4_CHECKS)/timing
L4_TIMING_FILES := $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(L4_TIMING)/l4_$(mode)_$(corner).txt))

$(eval $(call l4_port_figures,$(L4_TIMING),l4,$(L4_LAYOUT),$(L4_CHECKS)/pin_nets.tsv))

.PHONY: l4-check l4-views l4-views-check l4-survey l4-image
l4-check: $(L4_TIMING_FILES) $(L4_CHECKS)/pin_nets.tsv
	status=0; \
	$(if $(wildcard $(L4_SIGNOFF)/report.json),,echo "l4-check: no $(L4_SIGNOFF)/report.json, block slacks not compared";) \
	python3 checks/port_hold.py --timing $(L4_TIMING) --tag l4 --lanes $(L4_LANES) --hold-ps $(ECO_PORT_HOLD_PS) \
	  --pin-nets $(L4_CHECKS)/pin_nets.tsv --bound-ff $(ECO_PIN_NET_BOUND_FF) \
	  $(if $(wildcard $(L4_SIGNOFF)/report.json),--signoff $(L4_SIGNOFF)/report.json) || status=1; \
	rm -f $(L4_CHECKS)/hold_buffer_classes.txt; \
	HOLD_ODB=$(L4_LAYOUT)/6_final.odb HOLD_TOP=$(L4_TOP) HOLD_REPORT=$(L4_CHECKS)/hold_buffer_classes.txt \
	  openroad -exit -no_splash -threads 1 flow/reports/hold_buffer_classes.tcl \
	  > $(L4_CHECKS)/hold_buffer_classes.log 2>&1 \
	  && python3 survey/hold_classes.py --classes $(L4_CHECKS)/hold_buffer_classes.txt \
	  --odb $(L4_LAYOUT)/6_final.odb --report $(L4_CHECKS)/hold_buffers.txt \
	  || { echo "l4-check: hold buffers not counted, see $(L4_CHECKS)/hold_buffer_classes.log"; status=1; }; \
	python3 checks/vt_mix.py $(L4_LAYOUT)/6_final.odb --top $(L4_TOP) --limit $(L4_SLVT_PCT_MAX) \
	  --work $(L4_CHECKS)/vt_share || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The targets of flow/views/views.mk, on the ECO's layout and into the
# derivative's own folder
l4-views l4-views-check: l4-%: l4-eco
	$(MAKE) --no-print-directory $* VIEW_TOP=$(L4_TOP) VIEWS=$(L4_VIEWS) VIEW_RESULTS=$(L4_LAYOUT) \
	  VIEW_PLATFORM_DIR=$(L4_PLATFORM_DIR) VIEW_CONFIG=$(L4_CONFIG)

# SURVEY
# The stage databases are the flow's, and the surveyed layout the ECO's.
l4-survey: l4-eco
	$(MAKE) --no-print-directory survey SURVEY_ODB=$(L4_LAYOUT)/6_final.odb SURVEY_STAGES=$(L4_RESULTS) \
	  SURVEY_SIGNOFF=$(L4_SIGNOFF) SURVEY_FLOW_CONFIG=$(L4_CONFIG) SURVEY_PLATFORM=$(L4_PLATFORM_DIR) SURVEY_TAG=l4

# PICTURE
l4-image: l4-eco
	klayout -zz -r flow/scripts/layout_image.py -rd layout_def=$(L4_LAYOUT)/6_final.def \
	  -rd lefs=$(subst $(eval) ,$(comma),$(addprefix $(CURDIR)/$(L4_PLATFORM_DIR)/lef/,$(IMAGE_LEFS))) \
	  -rd hide=M8,M9,V7,V8 -rd png=$(WORK_HOME)/layout_l4.png
	cp $(WORK_HOME)/layout_l4.png runs/layout_l4.png
