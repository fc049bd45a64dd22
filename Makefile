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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) NUM_LANES=$(NUM_LANES) DONT_USE_CELLS='$(DONT_USE)' $(if $(RTL_FILES),RTL_FILES='$(RTL_FILES)')

RTL := $(if $(RTL_FILES),$(RTL_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: platform synth floorplan place ci-flow floorplan-check flow-check cell-counts count-3 count-4 count-5 image clean-flow FORCE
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

PLATFORM_INPUTS := $(wildcard flow/platform/*)
SYNTH_INPUTS := $(RTL) design.json flow/config.mk flow/constraints/func.sdc flow/synth/synth.tcl flow/synth/connect_scan_enable.tcl \
  $(PLATFORM_STAMP)
FLOORPLAN_INPUTS := $(RESULTS)/1_synth.odb flow/config.mk flow/constraints/func.sdc $(PLATFORM_STAMP) \
  flow/scripts/scan_swap.tcl flow/scripts/macro_placement.tcl flow/scripts/taps.tcl flow/scripts/power_grid.tcl
PLACE_INPUTS := $(RESULTS)/2_floorplan.odb flow/config.mk flow/constraints/func.sdc $(PLATFORM_STAMP) \
  flow/scripts/pins.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl

$(eval $(call stamp,$(PLATFORM_STAMP),$(PLATFORM_INPUTS),$(FLOW_HOME)))
$(eval $(call stamp,$(STAMPS)/synth.sig,$(SYNTH_INPUTS),$(NUM_LANES) $(DONT_USE)))
$(eval $(call stamp,$(STAMPS)/floorplan.sig,$(FLOORPLAN_INPUTS),$(NUM_LANES)))
$(eval $(call stamp,$(STAMPS)/place.sig,$(PLACE_INPUTS),$(NUM_LANES)))

# PLATFORM
platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: $(PLATFORM_STAMP)
	python3 flow/platform/build_platform.py --out $(PLATFORM_DIR)

# FLOW STAGES
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sig $(PLATFORM_DIR)/config.mk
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
comma := ,
IMAGE_LEFS := asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef
image: place
	openroad -exit -no_splash -threads 1 <(echo "read_db $(RESULTS)/3_place.odb; write_def $(RESULTS)/3_place.def")
	klayout -zz -r flow/scripts/layout_image.py -rd layout_def=$(RESULTS)/3_place.def \
	  -rd lefs=$(subst $(eval) ,$(comma),$(addprefix $(CURDIR)/$(PLATFORM_DIR)/lef/,$(IMAGE_LEFS))) \
	  -rd lyp=$(CURDIR)/$(PLATFORM_DIR)/KLayout/asap7.lyp -rd png=$(WORK_HOME)/placed.png
	cp $(WORK_HOME)/placed.png runs/placed.png

# LANE COUNT
# synth_cells counts every cell of the synthesized netlist, macros and ties
# included.
cell-counts: count-3 count-4 count-5
	python3 flow/synth/cell_counts.py $(WORK_HOME)/reports/asap7/rigaudon_lta lanes3 lanes4 lanes5 > runs/lane_count.rst
	cat runs/lane_count.rst

$(foreach lanes,3 4 5,$(eval count-$(lanes): ; $$(MAKE) --no-print-directory synth NUM_LANES=$(lanes) FLOW_VARIANT=lanes$(lanes)))

clean-flow:
	rm -rf $(WORK_HOME)
