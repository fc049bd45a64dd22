SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
NUM_LANES ?= 5
FLOW_VARIANT ?= base

BUILD := build
PLATFORM_DIR := $(BUILD)/platform/asap7
WORK_HOME := $(abspath $(BUILD)/flow)
RESULTS := $(WORK_HOME)/results/asap7/rigaudon_lta/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/asap7/rigaudon_lta/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/rigaudon_lta/$(FLOW_VARIANT)
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)
PLATFORM_STAMP := $(WORK_HOME)/stamps/platform.sig

# DFFHQx4 is given here as well, because ORFS lets the platform's list win
# over a design setting.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The run-time platform lists its fill cells in LVT only, but the rows hold
# SLVT cells too, and the filler placer wants fillers of each flavour
# (DPL-0050). The SLVT twins of the platform's list are added here, since the
# platform's setting wins over the design's.
PLATFORM_FILL = $(shell sed -n '/^export FILL_CELLS *=/,/[^\\]$$/p' flow/platform/tighten.mk | sed 's/export FILL_CELLS *=//; s/\\//g')
FILL_CELLS = $(PLATFORM_FILL) $(patsubst %_L,%_SL,$(PLATFORM_FILL))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) NUM_LANES=$(NUM_LANES) DONT_USE_CELLS='$(DONT_USE)' FILL_CELLS='$(strip $(FILL_CELLS))' \
  $(if $(RTL_FILES),RTL_FILES='$(RTL_FILES)')

RTL := $(if $(RTL_FILES),$(RTL_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: platform synth floorplan place cts grt route final checks ci-flow floorplan-check flow-check cell-counts \
  count-3 count-4 count-5 image clean-flow FORCE
FORCE:

# CONTENT STAMPS
# A stage runs again when the hash of its inputs changes, not their dates.
# stamp file, files, settings
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { cat $(2) | sha256sum; echo '$(3)'; } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp: $$(notdir $$@) inputs changed"; fi
endef

# flow/config.mk is laid out by stage, so a stage hashes the settings
# above the section that follows its own, and a change to a later stage's
# settings leaves it alone.
settings_before = $(shell sed '/^# $(1)$$/,$$d' flow/config.mk | sha256sum | cut -c1-16)

# Synthesis reads neither the wire RC nor the routing layers, so a new RC
# fit starts the flow at the floorplan.
PLATFORM_INPUTS := $(wildcard flow/platform/*)
PLATFORM_SYNTH_INPUTS := $(filter-out flow/platform/layer_rc.tcl flow/platform/routing_layers.tcl,$(PLATFORM_INPUTS))
SYNTH_INPUTS := $(RTL) design.json flow/constraints/func.sdc flow/synth/synth.tcl flow/synth/connect_scan_enable.tcl \
  $(PLATFORM_SYNTH_INPUTS)
FLOORPLAN_INPUTS := $(RESULTS)/1_synth.odb flow/constraints/func.sdc $(PLATFORM_STAMP) \
  flow/scripts/scan_swap.tcl flow/scripts/macro_placement.tcl flow/scripts/taps.tcl flow/scripts/power_grid.tcl
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb flow/constraints/func.sdc $(PLATFORM_STAMP) \
  flow/scripts/pins.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl flow/scripts/stage_margin.tcl \
  flow/rc/stage_margins.toml
CTS_INPUTS := $(RESULTS)/3_place.odb flow/constraints/func.sdc $(PLATFORM_STAMP) \
  flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/stage_margin.tcl flow/rc/stage_margins.toml
GRT_INPUTS := $(RESULTS)/4_cts.odb $(PLATFORM_STAMP) flow/scripts/pre_global_route.tcl flow/scripts/stage_margin.tcl \
  flow/rc/stage_margins.toml
ROUTE_INPUTS := $(RESULTS)/5_1_grt.odb $(PLATFORM_STAMP)
FINAL_INPUTS := $(RESULTS)/5_route.odb flow/config.mk $(PLATFORM_STAMP) flow/scripts/final_timing.tcl

$(eval $(call stamp,$(PLATFORM_STAMP),$(PLATFORM_INPUTS),$(FLOW_HOME)))
$(eval $(call stamp,$(STAMPS)/synth.sig,$(SYNTH_INPUTS),$(NUM_LANES) $(DONT_USE) $(FLOW_HOME) $(call settings_before,FLOORPLAN)))
$(eval $(call stamp,$(STAMPS)/floorplan.sig,$(FLOORPLAN_INPUTS),$(NUM_LANES) $(call settings_before,PLACEMENT)))
$(eval $(call stamp,$(STAMPS)/place.sig,$(PLACE_INPUTS),$(NUM_LANES) $(call settings_before,CLOCK TREE)))
$(eval $(call stamp,$(STAMPS)/cts.sig,$(CTS_INPUTS),$(NUM_LANES) $(call settings_before,GLOBAL ROUTE)))
$(eval $(call stamp,$(STAMPS)/grt.sig,$(GRT_INPUTS),$(NUM_LANES) $(call settings_before,FINISH)))
$(eval $(call stamp,$(STAMPS)/route.sig,$(ROUTE_INPUTS),$(NUM_LANES) $(call settings_before,FINISH)))
$(eval $(call stamp,$(STAMPS)/final.sig,$(FINAL_INPUTS),$(NUM_LANES)))

# PLATFORM
platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: $(PLATFORM_STAMP)
	python3 flow/platform/build_platform.py --out $(PLATFORM_DIR)

# FLOW STAGES
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sig | $(PLATFORM_DIR)/config.mk
	rm -f $(RESULTS)/1_*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@cat $(REPORTS)/synth_clock_gating.txt
	@grep -m1 -i "cells" $(REPORTS)/synth_stat.txt

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sig
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.sig
	$(ORFS) do-place

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sig
	$(ORFS) do-cts

# Global routing is a stage of its own, so a run can be judged by its
# congestion before detailed routing starts.
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sig
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sig
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final.sig
	$(ORFS) do-finish do-gds
	@cat $(REPORTS)/6_final_timing.rpt

# SIGN-OFF
# The five-lane block (release 1.2's flow), the four-lane derivative and the
# derivative's revision A0 are built side by side, each at its own pinned
# thread count, and A1 is made on A0's layout once A0 is signed off. Each
# product's steps are sign-off, target checks, own checks, the views'
# read-back, the picture and the survey. Every step runs, and a target fails
# if any of its steps fails. SIGNOFF_ARGS=--record renews the products' rows
# of runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-r12 r12-signoff-steps
# The products run as separate make processes, not under -j, because a flow
# stage's sub-make would take jobs from a shared job server and run the
# steps of one stage side by side. Each writes its log under build/.
signoff:
	@mkdir -p $(BUILD)
	status=0; \
	$(MAKE) --no-print-directory signoff-r12 > $(BUILD)/signoff_r12.log 2>&1 & r12=$$!; \
	$(MAKE) --no-print-directory signoff-l4 > $(BUILD)/signoff_l4.log 2>&1 & l4=$$!; \
	{ a0=0; $(MAKE) --no-print-directory signoff-l4a0 || a0=1; \
	  $(MAKE) --no-print-directory signoff-l4a1 && exit $$a0; } > $(BUILD)/signoff_l4a.log 2>&1 & l4a=$$!; \
	wait $$r12 || status=1; \
	wait $$l4 || status=1; \
	wait $$l4a || status=1; \
	tail -n 40 $(BUILD)/signoff_r12.log $(BUILD)/signoff_l4.log $(BUILD)/signoff_l4a.log; \
	exit $$status

signoff-r12: r12-final
	$(MAKE) --no-print-directory r12-signoff-steps

r12-signoff-steps: platform
	status=0; \
	signoff run signoff/rigaudon_lta_r12.toml -j $(R12_THREADS) --out $(R12_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory r12-check || status=1; \
	checks/run_all.sh --preset r12 --vt '$(R12_ROUTED_VT)' || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory r12-image || status=1; \
	$(MAKE) --no-print-directory survey SURVEY_ODB=$(R12_RESULTS)/6_final.odb SURVEY_STAGES=$(R12_RESULTS) \
	  SURVEY_SIGNOFF=$(R12_SIGNOFF) SURVEY_FLOW_CONFIG=$(R12_CONFIG) SURVEY_PLATFORM=$(R12_PLATFORM_DIR) || status=1; \
	exit $$status

checks: r12-final
	checks/run_all.sh --preset r12 --vt '$(R12_ROUTED_VT)'

# CHECKS
floorplan-check: place
	python3 flow/checks/floorplan_check.py --odb $(RESULTS)/3_place.odb --config flow/config.mk \
	  --platform $(PLATFORM_DIR) --plan $(REPORTS)/floorplan_plan.txt --synth-stat $(REPORTS)/synth_stat.txt \
	  --report $(REPORTS)/floorplan_check.txt

flow-check: place
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_LOGS=$(LOGS) CHECK_PLATFORM=$(PLATFORM_DIR) \
	  CHECK_SDC=flow/constraints/func.sdc openroad -exit -no_splash -threads $(NUM_CORES) flow/checks/flow_check.tcl

ci-flow: place flow-check floorplan-check

# PICTURE
# The routed layout with the M8 and M9 mesh hidden, so the cells and banks
# show.
comma := ,
IMAGE_LEFS := asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef
image: final
	klayout -zz -r flow/scripts/layout_image.py -rd layout_def=$(RESULTS)/6_final.def \
	  -rd lefs=$(subst $(eval) ,$(comma),$(addprefix $(CURDIR)/$(PLATFORM_DIR)/lef/,$(IMAGE_LEFS))) \
	  -rd hide=M8,M9,V7,V8 -rd png=$(WORK_HOME)/layout.png
	cp $(WORK_HOME)/layout.png runs/layout.png

# LANE COUNT
# synth_cells counts every cell of the synthesized netlist, macros and ties
# included.
cell-counts: count-3 count-4 count-5
	python3 flow/synth/cell_counts.py $(WORK_HOME)/reports/asap7/rigaudon_lta lanes3 lanes4 lanes5 > runs/lane_count.rst
	cat runs/lane_count.rst

$(foreach lanes,3 4 5,$(eval count-$(lanes): ; $$(MAKE) --no-print-directory synth NUM_LANES=$(lanes) FLOW_VARIANT=lanes$(lanes)))

clean-flow:
	rm -rf $(WORK_HOME)

# PORT TIMING
include eco/eco.mk

# RELEASE 1.2
include flow/r12/r12.mk
include flow/l4/l4.mk
include flow/l4a0/l4a0.mk
include eco/a1/source.mk
include eco/a1/stage.mk
include flow/l4a1/l4a1.mk
include survey/survey.mk

# HAND-OFF VIEWS
include flow/views/views.mk
