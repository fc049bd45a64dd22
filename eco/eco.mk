# BOUNDARY ECO
# The ECO starts from release 1.0's routed database as the flow above builds
# it, and writes its own results beside it, so the release stays as built.
RELEASE_RESULTS := $(WORK_HOME)/results/asap7/rigaudon_lta/base
ECO_RESULTS := $(WORK_HOME)/results/asap7/rigaudon_lta/eco
ECO_WORK := $(BUILD)/eco
ECO_TIMING := $(ECO_WORK)/timing
ECO_CORNERS := SS FF
ECO_MODES := func shift
ECO_TIMING_FILES = $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(ECO_TIMING)/$(1)_$(mode)_$(corner).txt))
RELEASE_VIEWS := $(BUILD)/views_release
ORFS_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco,$(ORFS))

# Pin-net bound and port hold, from the specification's floorplan section on
# port buffers
ECO_PIN_NET_BOUND_FF := 3.4
ECO_PORT_HOLD_PS := 2.0

.PHONY: eco eco-timing eco-survey eco-check

$(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.spef: $(RELEASE_RESULTS)/6_final.gds ;

$(ECO_WORK)/flow_files.txt: $(PLATFORM_DIR)/config.mk flow/config.mk
	@mkdir -p $(@D)
	$(ORFS) print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
	  print-PLATFORM_TCL print-FASTROUTE_TCL print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER \
	  print-HOLD_BUF_CELL print-FILL_CELLS > $@.tmp
	mv $@.tmp $@

# PORT TIMING AND PIN NETS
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
$(eval $(call port_figures,release,$(RELEASE_RESULTS)/6_final.odb,$(RELEASE_RESULTS)/6_final.spef))
$(eval $(call port_figures,eco,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef))

eco-timing: $(call ECO_TIMING_FILES,release)

# PLAN
$(ECO_WORK)/plan.txt: $(ECO_WORK)/pin_nets_release.tsv $(call ECO_TIMING_FILES,release) eco/plan.py eco/eco.mk \
  eco/freed_nets.txt
	python3 eco/plan.py --pin-nets $< --timing $(ECO_TIMING) --bound-ff $(ECO_PIN_NET_BOUND_FF) \
	  --hold-ps $(ECO_PORT_HOLD_PS) --free eco/freed_nets.txt --plan $@

# EDITS AND ROUTING
# Three sessions: the edits and the incremental global route, the detailed
# route of the touched nets alone, then the checks and the fill.
ECO_INPUTS := $(RELEASE_RESULTS)/6_final.odb $(ECO_WORK)/plan.txt $(ECO_WORK)/flow_files.txt eco/eco.tcl \
  eco/route_touched.py eco/finish.tcl
$(eval $(call stamp,$(ECO_WORK)/eco.sig,$(ECO_INPUTS),$(NUM_CORES)))
ECO_ROUTE := $(ECO_WORK)/route
ECO_ENV = ECO_FLOW_FILES=$(ECO_WORK)/flow_files.txt ECO_START=$(RELEASE_RESULTS)/6_final.odb ECO_PLAN=$(ECO_WORK)/plan.txt \
  ECO_SUMMARY=$(ECO_ROUTE)/summary.txt ECO_REPORTS=$(ECO_ROUTE) ECO_PRE_ROUTE=$(ECO_ROUTE)/pre_route.odb \
  ECO_TOUCHED=$(ECO_ROUTE)/touched_nets.txt ECO_ROUTED=$(ECO_ROUTE)/routed.odb ECO_THREADS=$(NUM_CORES)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/eco.sig
	rm -rf $(ECO_RESULTS) $(ECO_ROUTE)
	mkdir -p $(ECO_RESULTS) $(ECO_ROUTE)
	$(ECO_ENV) openroad -exit -no_splash -threads $(NUM_CORES) eco/eco.tcl > $(ECO_ROUTE)/edit.log 2>&1 \
	  || { tail -20 $(ECO_ROUTE)/edit.log; exit 1; }
	$(ECO_ENV) openroad -python -exit eco/route_touched.py > $(ECO_ROUTE)/route.log 2>&1 \
	  || { tail -20 $(ECO_ROUTE)/route.log; exit 1; }
	$(ECO_ENV) ECO_RESULT=$@.tmp openroad -exit -no_splash -threads $(NUM_CORES) eco/finish.tcl > $(ECO_ROUTE)/finish.log 2>&1 \
	  || { tail -20 $(ECO_ROUTE)/finish.log; exit 1; }
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	mv $@.tmp $@
	cat $(ECO_ROUTE)/summary.txt
	grep '^eco:' $(ECO_ROUTE)/route.log

# FINAL REPORT AND GDS
# The flow's own last stage, run on the ECO's results, extracts the SPEF and
# writes the netlist, DEF and GDS exactly as for the release.
$(eval $(call stamp,$(ECO_WORK)/final.sig,$(ECO_RESULTS)/6_1_fill.odb flow/config.mk $(PLATFORM_STAMP) \
  flow/scripts/final_timing.tcl,$(NUM_LANES)))

$(ECO_RESULTS)/6_final.gds: $(ECO_WORK)/final.sig
	$(ORFS_ECO) do-6_report do-gds
	@cat $(WORK_HOME)/reports/asap7/rigaudon_lta/eco/6_final_timing.rpt

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.gds ;

eco: $(ECO_RESULTS)/6_final.gds

# CHECK
# Every port path has its hold at SS and FF in both modes, each timed in a
# session of its own.
eco-check: $(call ECO_TIMING_FILES,release) $(call ECO_TIMING_FILES,eco) $(ECO_WORK)/pin_nets_eco.tsv
	python3 eco/port_check.py --timing $(ECO_TIMING) --hold-ps $(ECO_PORT_HOLD_PS) \
	  --pin-nets $(ECO_WORK)/pin_nets_eco.tsv --bound-ff $(ECO_PIN_NET_BOUND_FF) \
	  $(if $(wildcard $(BUILD)/signoff/rigaudon_lta-eco/report.json),--signoff $(BUILD)/signoff/rigaudon_lta-eco/report.json)

# SURVEY
# The release's pin nets against its timing model, and the ECO's against its
# own. The release's views-check misses on csr_araddr, which is what the ECO
# mends, so its verdict does not stop the survey. The ECO's views must have
# been checked first (make views-check).
eco-survey: $(ECO_WORK)/pin_nets_release.tsv $(ECO_WORK)/pin_nets_eco.tsv $(call ECO_TIMING_FILES,release)
	-$(MAKE) --no-print-directory views-check VIEWS=$(RELEASE_VIEWS) VIEW_RESULTS=$(RELEASE_RESULTS)
	python3 eco/survey.py --table $(ECO_WORK)/pin_nets_release.tsv --checks $(RELEASE_VIEWS)/check \
	  --timing $(ECO_TIMING) --bound $(ECO_PIN_NET_BOUND_FF)fF --rst $(ECO_WORK)/survey_release.rst \
	  > $(ECO_WORK)/survey_release.txt
	python3 eco/survey.py --table $(ECO_WORK)/pin_nets_eco.tsv --checks $(VIEWS)/check \
	  --bound $(ECO_PIN_NET_BOUND_FF)fF --rst $(ECO_WORK)/survey_eco.rst > $(ECO_WORK)/survey_eco.txt
	grep -h '^survey:' $(ECO_WORK)/survey_release.txt $(ECO_WORK)/survey_eco.txt
