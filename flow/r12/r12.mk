# RELEASE 1.2 FLOW
# Release 1.2 is built from the same RTL with its own flow configuration,
# hook scripts, stage margins and platform folder, so that every input of
# the release 1.1 build stays as it was released.
R12_CONFIG := flow/r12/config.mk
R12_PLATFORM_DIR := $(BUILD)/platform_r12/asap7
R12_RESULTS := $(WORK_HOME)/results/asap7/rigaudon_lta/r12
R12_LOGS := $(WORK_HOME)/logs/asap7/rigaudon_lta/r12
R12_REPORTS := $(WORK_HOME)/reports/asap7/rigaudon_lta/r12
R12_STAMPS := $(WORK_HOME)/stamps/r12
R12_PLATFORM_STAMP := $(WORK_HOME)/stamps/platform_r12.sig

ORFS_R12 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(R12_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=r12 \
  NUM_CORES=$(NUM_CORES) NUM_LANES=$(NUM_LANES) DONT_USE_CELLS='$(DONT_USE)' FILL_CELLS='$(strip $(FILL_CELLS))' \
  $(if $(RTL_FILES),RTL_FILES='$(RTL_FILES)')

r12_settings_before = $(shell sed '/^# $(1)$$/,$$d' $(R12_CONFIG) | sha256sum | cut -c1-16)
R12_SCRIPTS := flow/r12/scripts

R12_SYNTH_INPUTS := $(RTL) design.json flow/constraints/func.sdc flow/synth/synth.tcl flow/synth/connect_scan_enable.tcl \
  $(PLATFORM_SYNTH_INPUTS)
R12_FLOORPLAN_INPUTS := $(R12_RESULTS)/1_synth.odb flow/constraints/func.sdc $(R12_PLATFORM_STAMP) \
  flow/scripts/scan_swap.tcl flow/scripts/macro_placement.tcl flow/scripts/taps.tcl flow/scripts/power_grid.tcl
R12_PLACE_INPUTS := $(R12_RESULTS)/2_floorplan.odb flow/constraints/func.sdc $(R12_PLATFORM_STAMP) \
  flow/scripts/pins.tcl flow/scripts/scan_stitch.tcl $(addprefix $(R12_SCRIPTS)/,place_repair.tcl port_buffers.tcl \
  stage_margin.tcl) flow/r12/stage_margins.toml
R12_CTS_INPUTS := $(R12_RESULTS)/3_place.odb flow/constraints/func.sdc $(R12_PLATFORM_STAMP) \
  flow/scripts/pre_cts.tcl $(addprefix $(R12_SCRIPTS)/,post_cts.tcl stage_margin.tcl port_lock.tcl recover_power.tcl) \
  flow/r12/stage_margins.toml \
  flow/r12/flow.sdc
R12_GRT_INPUTS := $(R12_RESULTS)/4_cts.odb $(R12_PLATFORM_STAMP) $(addprefix $(R12_SCRIPTS)/,pre_global_route.tcl \
  recover_power.tcl port_lock.tcl corner_hold.tcl corner_hold_timing.tcl stage_margin.tcl) flow/r12/stage_margins.toml \
  flow/constraints/func.sdc flow/constraints/shift.sdc
R12_ROUTE_INPUTS := $(R12_RESULTS)/5_1_grt.odb $(R12_PLATFORM_STAMP)
R12_FINAL_INPUTS := $(R12_RESULTS)/5_route.odb $(R12_CONFIG) $(R12_PLATFORM_STAMP) flow/scripts/final_timing.tcl

$(eval $(call stamp,$(R12_PLATFORM_STAMP),$(PLATFORM_INPUTS),$(FLOW_HOME) r12))
$(eval $(call stamp,$(R12_STAMPS)/synth.sig,$(R12_SYNTH_INPUTS),$(NUM_LANES) $(DONT_USE) $(FLOW_HOME) $(call r12_settings_before,FLOORPLAN)))
$(eval $(call stamp,$(R12_STAMPS)/floorplan.sig,$(R12_FLOORPLAN_INPUTS),$(NUM_LANES) $(call r12_settings_before,PLACEMENT)))
$(eval $(call stamp,$(R12_STAMPS)/place.sig,$(R12_PLACE_INPUTS),$(NUM_LANES) $(call r12_settings_before,CLOCK TREE)))
$(eval $(call stamp,$(R12_STAMPS)/cts.sig,$(R12_CTS_INPUTS),$(NUM_LANES) $(call r12_settings_before,GLOBAL ROUTE)))
$(eval $(call stamp,$(R12_STAMPS)/grt.sig,$(R12_GRT_INPUTS),$(NUM_LANES) $(call r12_settings_before,FINISH)))
$(eval $(call stamp,$(R12_STAMPS)/route.sig,$(R12_ROUTE_INPUTS),$(NUM_LANES) $(call r12_settings_before,FINISH)))
$(eval $(call stamp,$(R12_STAMPS)/final.sig,$(R12_FINAL_INPUTS),$(NUM_LANES)))

.PHONY: r12-platform r12-synth r12-floorplan r12-place r12-cts r12-grt r12-route r12-final

r12-platform: $(R12_PLATFORM_DIR)/config.mk

$(R12_PLATFORM_DIR)/config.mk: $(R12_PLATFORM_STAMP)
	python3 flow/platform/build_platform.py --out $(R12_PLATFORM_DIR)

r12-synth: $(R12_RESULTS)/1_synth.odb

$(R12_RESULTS)/1_synth.odb: $(R12_STAMPS)/synth.sig | $(R12_PLATFORM_DIR)/config.mk
	rm -f $(R12_RESULTS)/1_*
	$(ORFS_R12) do-yosys-canonicalize do-yosys do-1_synth
	@grep -m1 -i "cells" $(R12_REPORTS)/synth_stat.txt

r12-floorplan: $(R12_RESULTS)/2_floorplan.odb

$(R12_RESULTS)/2_floorplan.odb: $(R12_STAMPS)/floorplan.sig
	$(ORFS_R12) do-floorplan

r12-place: $(R12_RESULTS)/3_place.odb

$(R12_RESULTS)/3_place.odb: $(R12_STAMPS)/place.sig
	$(ORFS_R12) do-place

r12-cts: $(R12_RESULTS)/4_cts.odb

$(R12_RESULTS)/4_cts.odb: $(R12_STAMPS)/cts.sig
	$(ORFS_R12) do-cts

r12-grt: $(R12_RESULTS)/5_1_grt.odb

$(R12_RESULTS)/5_1_grt.odb: $(R12_STAMPS)/grt.sig
	$(ORFS_R12) do-5_1_grt

r12-route: $(R12_RESULTS)/5_route.odb

$(R12_RESULTS)/5_route.odb: $(R12_STAMPS)/route.sig
	$(ORFS_R12) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

r12-final: $(R12_RESULTS)/6_final.gds

$(R12_RESULTS)/6_final.gds: $(R12_STAMPS)/final.sig
	$(ORFS_R12) do-finish do-gds
	@cat $(R12_REPORTS)/6_final_timing.rpt

# CHECKS OF THE RECOVERY TARGETS
# Port hold at SS and FF in both modes, each timed in a session of its own,
# pin nets, hold buffers and the SLVT share, with the bounds of the
# specification's section "Power and area recovery".
R12_HOLD_BUFFERS_MAX := 1919
R12_HOLD_AREA_MAX := 140
R12_SLVT_PCT_MAX := 5.6
R12_SIGNOFF := $(BUILD)/signoff/rigaudon_lta-r12

$(R12_RESULTS)/6_final.odb $(R12_RESULTS)/6_final.spef: $(R12_RESULTS)/6_final.gds ;
$(eval $(call port_figures,r12,$(R12_RESULTS)/6_final.odb,$(R12_RESULTS)/6_final.spef))

.PHONY: r12-check r12-image
r12-check: $(call ECO_TIMING_FILES,r12) $(ECO_WORK)/pin_nets_r12.tsv
	status=0; \
	python3 checks/port_hold.py --timing $(ECO_TIMING) --tag r12 --hold-ps $(ECO_PORT_HOLD_PS) \
	  --pin-nets $(ECO_WORK)/pin_nets_r12.tsv --bound-ff $(ECO_PIN_NET_BOUND_FF) \
	  $(if $(wildcard $(R12_SIGNOFF)/report.json),--signoff $(R12_SIGNOFF)/report.json) || status=1; \
	python3 checks/hold_buffers.py $(R12_RESULTS)/6_final.odb --max-count $(R12_HOLD_BUFFERS_MAX) \
	  --max-area $(R12_HOLD_AREA_MAX) --report $(BUILD)/checks/r12/hold_buffers.txt || status=1; \
	python3 checks/vt_mix.py $(R12_RESULTS)/6_final.odb --limit $(R12_SLVT_PCT_MAX) --work $(BUILD)/checks/r12/vt_share \
	  || status=1; \
	exit $$status

# FLOW THROUGH PLACEMENT
.PHONY: r12-floorplan-check r12-flow-check r12-ci-flow
r12-floorplan-check: r12-place
	python3 flow/checks/floorplan_check.py --odb $(R12_RESULTS)/3_place.odb --config $(R12_CONFIG) \
	  --platform $(R12_PLATFORM_DIR) --plan $(R12_REPORTS)/floorplan_plan.txt --synth-stat $(R12_REPORTS)/synth_stat.txt \
	  --report $(R12_REPORTS)/floorplan_check.txt

r12-flow-check: r12-place
	CHECK_ODB=$(R12_RESULTS)/3_place.odb CHECK_LOGS=$(R12_LOGS) CHECK_PLATFORM=$(R12_PLATFORM_DIR) \
	  CHECK_SDC=flow/constraints/func.sdc openroad -exit -no_splash -threads $(NUM_CORES) flow/checks/flow_check.tcl

r12-ci-flow: r12-place r12-flow-check r12-floorplan-check

# PICTURE
r12-image: r12-final
	klayout -zz -r flow/scripts/layout_image.py -rd layout_def=$(R12_RESULTS)/6_final.def \
	  -rd lefs=$(subst $(eval) ,$(comma),$(addprefix $(CURDIR)/$(R12_PLATFORM_DIR)/lef/,$(IMAGE_LEFS))) \
	  -rd hide=M8,M9,V7,V8 -rd png=$(WORK_HOME)/layout_r12.png
	cp $(WORK_HOME)/layout_r12.png runs/layout.png
