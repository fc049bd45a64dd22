# FLOW STAGES OF ONE PRODUCT
# A product is one top built by the release 1.2 flow: its own configuration,
# results folder, platform folder and stamps, and targets PREFIX-synth to
# PREFIX-final. A stage runs again when the content of its inputs changes.
#
# $(1) target prefix, $(2) variable prefix, $(3) flow configuration,
# $(4) design name, $(5) flow variant, $(6) threads, $(7) design JSON,
# $(8) margin record, $(9) lane count, $(10) the product's own per-layer RC,
# which replaces the kit set-up's in its platform (empty: the kit set-up's),
# $(11) further placement-stage scripts of the product (empty: none),
# $(12) thresholds of the final database: with RVT named, the final stage
# moves cells with setup to spare from LVT to RVT on the routed database
# (flow/r12/scripts/routed_vt.tcl) ahead of the final report (empty: none)
define product_flow
$(2)_CONFIG := $(3)
$(2)_DESIGN := $(7)
$(2)_MARGINS := $(8)
$(2)_THREADS := $(6)
$(2)_PLATFORM_DIR := $(BUILD)/platform_$(1)/asap7
$(2)_RESULTS := $(WORK_HOME)/results/asap7/$(4)/$(5)
$(2)_LOGS := $(WORK_HOME)/logs/asap7/$(4)/$(5)
$(2)_REPORTS := $(WORK_HOME)/reports/asap7/$(4)/$(5)
$(2)_STAMPS := $(WORK_HOME)/stamps/$(1)
$(2)_PLATFORM_STAMP := $(WORK_HOME)/stamps/platform_$(1).sig
$(2)_RTL := $$(if $$(RTL_FILES),$$(RTL_FILES),$$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(7)))

ORFS_$(2) = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile FLOW_HOME=$$(FLOW_HOME) \
  DESIGN_CONFIG=$$(CURDIR)/$(3) WORK_HOME=$$(WORK_HOME) FLOW_VARIANT=$(5) \
  NUM_CORES=$(6) NUM_LANES=$(9) DONT_USE_CELLS='$$(DONT_USE)' FILL_CELLS='$$(strip $$(FILL_CELLS))' \
  $$(if $$(RTL_FILES),RTL_FILES='$$(RTL_FILES)')

# The stage settings are laid out by section in the release 1.2
# configuration, and a product's own configuration is hashed whole.
$(2)_SETTINGS = $$(shell { cat /dev/null $(filter-out $(R12_BASE_CONFIG),$(3)); sed '/^# $$(1)$$$$/,$$$$d' $(R12_BASE_CONFIG); } | sha256sum | cut -c1-16)

$(2)_SYNTH_INPUTS := $$($(2)_RTL) $(7) flow/constraints/func.sdc flow/synth/synth.tcl flow/synth/connect_scan_enable.tcl \
  $$(PLATFORM_SYNTH_INPUTS)
$(2)_FLOORPLAN_INPUTS := $$($(2)_RESULTS)/1_synth.odb flow/constraints/func.sdc $$($(2)_PLATFORM_STAMP) \
  flow/scripts/scan_swap.tcl flow/scripts/macro_placement.tcl flow/scripts/taps.tcl flow/scripts/power_grid.tcl
$(2)_PLACE_INPUTS := $$($(2)_RESULTS)/2_floorplan.odb flow/constraints/func.sdc $$($(2)_PLATFORM_STAMP) \
  flow/scripts/pins.tcl flow/scripts/scan_stitch.tcl $$(addprefix $$(R12_SCRIPTS)/,place_repair.tcl port_buffers.tcl \
  stage_margin.tcl) $(8) $(11)
$(2)_CTS_INPUTS := $$($(2)_RESULTS)/3_place.odb flow/constraints/func.sdc $$($(2)_PLATFORM_STAMP) \
  flow/scripts/pre_cts.tcl $$(addprefix $$(R12_SCRIPTS)/,post_cts.tcl port_gates.tcl stage_margin.tcl port_lock.tcl recover_power.tcl) \
  $(8) flow/r12/flow.sdc
$(2)_GRT_INPUTS := $$($(2)_RESULTS)/4_cts.odb $$($(2)_PLATFORM_STAMP) $$(addprefix $$(R12_SCRIPTS)/,pre_global_route.tcl \
  recover_power.tcl port_lock.tcl corner_hold.tcl corner_hold_timing.tcl stage_margin.tcl) $(8) \
  flow/constraints/func.sdc flow/constraints/shift.sdc
$(2)_ROUTE_INPUTS := $$($(2)_RESULTS)/5_1_grt.odb $$($(2)_PLATFORM_STAMP)
$(2)_FINAL_INPUTS := $$($(2)_RESULTS)/5_route.odb $(3) $$($(2)_PLATFORM_STAMP) flow/scripts/final_timing.tcl \
  $(if $(12),$$(R12_SCRIPTS)/routed_vt.tcl flow/constraints/func.sdc flow/constraints/shift.sdc)

$$(eval $$(call stamp,$$($(2)_PLATFORM_STAMP),$$(PLATFORM_INPUTS) $(10),$$(FLOW_HOME) $(1)))
$$(eval $$(call stamp,$$($(2)_STAMPS)/synth.sig,$$($(2)_SYNTH_INPUTS),$(9) $$(DONT_USE) $$(FLOW_HOME) $$(call $(2)_SETTINGS,FLOORPLAN)))
$$(eval $$(call stamp,$$($(2)_STAMPS)/floorplan.sig,$$($(2)_FLOORPLAN_INPUTS),$(9) $$(call $(2)_SETTINGS,PLACEMENT)))
$$(eval $$(call stamp,$$($(2)_STAMPS)/place.sig,$$($(2)_PLACE_INPUTS),$(9) $$(call $(2)_SETTINGS,CLOCK TREE)))
$$(eval $$(call stamp,$$($(2)_STAMPS)/cts.sig,$$($(2)_CTS_INPUTS),$(9) $$(call $(2)_SETTINGS,GLOBAL ROUTE)))
$$(eval $$(call stamp,$$($(2)_STAMPS)/grt.sig,$$($(2)_GRT_INPUTS),$(9) $$(call $(2)_SETTINGS,FINISH)))
$$(eval $$(call stamp,$$($(2)_STAMPS)/route.sig,$$($(2)_ROUTE_INPUTS),$(9) $$(call $(2)_SETTINGS,FINISH)))
$$(eval $$(call stamp,$$($(2)_STAMPS)/final.sig,$$($(2)_FINAL_INPUTS),$(9)$(if $(12), $(12) $$(ROUTED_VT_FLOOR_PS))))

.PHONY: $(1)-platform $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final

$(1)-platform: $$($(2)_PLATFORM_DIR)/config.mk

$$($(2)_PLATFORM_DIR)/config.mk: $$($(2)_PLATFORM_STAMP)
	python3 flow/platform/build_platform.py --out $$($(2)_PLATFORM_DIR)
	$(if $(10),cp $(10) $$($(2)_PLATFORM_DIR)/setRC.tcl || { rm -f $$@; exit 1; })

$(1)-synth: $$($(2)_RESULTS)/1_synth.odb

$$($(2)_RESULTS)/1_synth.odb: $$($(2)_STAMPS)/synth.sig | $$($(2)_PLATFORM_DIR)/config.mk
	rm -f $$($(2)_RESULTS)/1_*
	$$(ORFS_$(2)) do-yosys-canonicalize do-yosys do-1_synth
	@grep -m1 -i "cells" $$($(2)_REPORTS)/synth_stat.txt

$(1)-floorplan: $$($(2)_RESULTS)/2_floorplan.odb

$$($(2)_RESULTS)/2_floorplan.odb: $$($(2)_STAMPS)/floorplan.sig
	$$(ORFS_$(2)) do-floorplan

$(1)-place: $$($(2)_RESULTS)/3_place.odb

$$($(2)_RESULTS)/3_place.odb: $$($(2)_STAMPS)/place.sig
	$$(ORFS_$(2)) do-place

$(1)-cts: $$($(2)_RESULTS)/4_cts.odb

$$($(2)_RESULTS)/4_cts.odb: $$($(2)_STAMPS)/cts.sig
	$$(ORFS_$(2)) do-cts

$(1)-grt: $$($(2)_RESULTS)/5_1_grt.odb

$$($(2)_RESULTS)/5_1_grt.odb: $$($(2)_STAMPS)/grt.sig
	$$(ORFS_$(2)) do-5_1_grt

$(1)-route: $$($(2)_RESULTS)/5_route.odb

$$($(2)_RESULTS)/5_route.odb: $$($(2)_STAMPS)/route.sig
	$$(ORFS_$(2)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(1)-final: $$($(2)_RESULTS)/6_final.gds

ifeq ($(12),)
$$($(2)_RESULTS)/6_final.gds: $$($(2)_STAMPS)/final.sig
	$$(ORFS_$(2)) do-finish do-gds
	@cat $$($(2)_REPORTS)/6_final_timing.rpt
else
# The swap is judged at SS in func and writes its list of cells, the apply
# step moves them on the routed database read afresh, and hold is judged at
# FF in both modes before and after, each in a session of its own. The routed database before the
# swap stays beside the results as 6_1_flow.odb. The GDS is streamed in a
# call of its own.
$(2)_ROUTED_VT_ENV = ROUTED_VT_FILES=$$($(2)_REPORTS)/routed_vt_files.txt ROUTED_VT_SDC_DIR=flow/constraints
$$($(2)_RESULTS)/6_final.gds: $$($(2)_STAMPS)/final.sig
	rm -f $$($(2)_RESULTS)/6_1_vt.odb $$($(2)_RESULTS)/6_1_flow.odb $$($(2)_REPORTS)/routed_vt*
	$$(ORFS_$(2)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$$(ORFS_$(2)) ASAP7_USE_VT='$(12)' print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
	  print-PLATFORM_TCL print-RCX_RULES print-SC_LEF print-ADDITIONAL_LEFS > $$($(2)_REPORTS)/routed_vt_files.txt
	$$($(2)_ROUTED_VT_ENV) ROUTED_VT_STEP=swap ROUTED_VT_ODB=$$($(2)_RESULTS)/6_1_fill.odb \
	  ROUTED_VT_FLOOR_PS=$$(ROUTED_VT_FLOOR_PS) ROUTED_VT_LIST=$$($(2)_REPORTS)/routed_vt_cells.txt \
	  ROUTED_VT_REPORT=$$($(2)_REPORTS)/routed_vt.txt openroad -exit -no_splash -threads $(6) \
	  $$(R12_SCRIPTS)/routed_vt.tcl > $$($(2)_LOGS)/6_0_routed_vt.log 2>&1 || { tail -20 $$($(2)_LOGS)/6_0_routed_vt.log; exit 1; }
	head -4 $$($(2)_REPORTS)/routed_vt.txt
	$$($(2)_ROUTED_VT_ENV) ROUTED_VT_STEP=apply ROUTED_VT_ODB=$$($(2)_RESULTS)/6_1_fill.odb \
	  ROUTED_VT_LIST=$$($(2)_REPORTS)/routed_vt_cells.txt ROUTED_VT_OUT=$$($(2)_RESULTS)/6_1_vt.odb \
	  ROUTED_VT_REPORT=$$($(2)_REPORTS)/routed_vt_apply.txt openroad -exit -no_splash -threads 1 \
	  $$(R12_SCRIPTS)/routed_vt.tcl > $$($(2)_LOGS)/6_0_routed_vt_apply.log 2>&1 \
	  || { tail -20 $$($(2)_LOGS)/6_0_routed_vt_apply.log; exit 1; }
	grep '^routed_vt:' $$($(2)_LOGS)/6_0_routed_vt_apply.log
	for mode in func shift; do \
	  for db in flow vt; do \
	    env $$($(2)_ROUTED_VT_ENV) ROUTED_VT_STEP=hold ROUTED_VT_MODE=$$$$mode \
	      ROUTED_VT_ODB=$$($(2)_RESULTS)/6_1_$$$$([ $$$$db = flow ] && echo fill || echo vt).odb \
	      ROUTED_VT_REPORT=$$($(2)_REPORTS)/routed_vt_hold_$$$${db}_$$$$mode.txt \
	      $$$$([ $$$$db = vt ] && echo ROUTED_VT_BEFORE=$$($(2)_REPORTS)/routed_vt_hold_flow_$$$$mode.txt) \
	      openroad -exit -no_splash -threads 1 $$(R12_SCRIPTS)/routed_vt.tcl \
	      > $$($(2)_LOGS)/6_0_routed_vt_hold_$$$${db}_$$$$mode.log 2>&1 \
	      || { tail -20 $$($(2)_LOGS)/6_0_routed_vt_hold_$$$${db}_$$$$mode.log; exit 1; }; \
	    grep '^routed_vt:' $$($(2)_LOGS)/6_0_routed_vt_hold_$$$${db}_$$$$mode.log || true; \
	  done; \
	done
	mv $$($(2)_RESULTS)/6_1_fill.odb $$($(2)_RESULTS)/6_1_flow.odb
	mv $$($(2)_RESULTS)/6_1_vt.odb $$($(2)_RESULTS)/6_1_fill.odb
	$$(ORFS_$(2)) ASAP7_USE_VT='$(12)' do-6_report
	$$(ORFS_$(2)) ASAP7_USE_VT='$(12)' do-gds
	@cat $$($(2)_REPORTS)/6_final_timing.rpt
endif

$$($(2)_RESULTS)/6_final.odb $$($(2)_RESULTS)/6_final.spef: $$($(2)_RESULTS)/6_final.gds ;

# FLOW THROUGH PLACEMENT
.PHONY: $(1)-floorplan-check $(1)-flow-check $(1)-ci-flow
$(1)-floorplan-check: $(1)-place
	python3 flow/checks/floorplan_check.py --odb $$($(2)_RESULTS)/3_place.odb --config $(3) \
	  --platform $$($(2)_PLATFORM_DIR) --plan $$($(2)_REPORTS)/floorplan_plan.txt \
	  --synth-stat $$($(2)_REPORTS)/synth_stat.txt --report $$($(2)_REPORTS)/floorplan_check.txt

$(1)-flow-check: $(1)-place
	CHECK_ODB=$$($(2)_RESULTS)/3_place.odb CHECK_LOGS=$$($(2)_LOGS) CHECK_PLATFORM=$$($(2)_PLATFORM_DIR) \
	  CHECK_SDC=flow/constraints/func.sdc openroad -exit -no_splash -threads $(6) flow/checks/flow_check.tcl

$(1)-ci-flow: $(1)-place $(1)-flow-check $(1)-floorplan-check
endef
