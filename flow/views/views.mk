# HAND-OFF VIEWS
# Every view is named after the product's top and written into the
# product's own views folder. The defaults are release 1.2's.
VIEW_TOP ?= rigaudon_lta
VIEWS ?= $(BUILD)/views
VIEW_SOURCE := $(VIEWS)/source
VIEW_WORK := $(VIEWS)/work
VIEW_CHECKS := $(VIEWS)/check
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_THREADS ?= 1

VIEW_FILES := $(addprefix $(VIEWS)/$(VIEW_TOP),.gds .lef .v _pg.v) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_TOP)_$(corner).lib $(VIEWS)/$(VIEW_TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(VIEW_TOP)_$(mode).sdc)

# VIEW_RESULTS names the results folder of another finished run, whose final
# database is taken as it stands. Such a run is read with release 1.0's
# platform and configuration (release 1.1 and its ECO) unless
# VIEW_PLATFORM_DIR and VIEW_CONFIG name its own.
ifdef VIEW_RESULTS
VIEW_INPUTS := $(VIEW_RESULTS)/6_final.odb $(VIEW_RESULTS)/6_final.spef
VIEW_PLATFORM_DIR ?= $(PLATFORM_DIR)
VIEW_CONFIG ?= flow/config.mk
else
VIEW_RESULTS := $(R12_RESULTS)
VIEW_INPUTS := $(R12_RESULTS)/6_final.gds
VIEW_PLATFORM_DIR ?= $(R12_PLATFORM_DIR)
VIEW_CONFIG ?= $(R12_CONFIG)
VIEW_VT ?= $(R12_ROUTED_VT)
endif
VIEW_RUN ?= $(VIEW_TOP) $(notdir $(VIEW_RESULTS)) results, sources $(shell git rev-parse --short HEAD)$(if \
  $(shell git status --porcelain --untracked-files=no),+)

# File lists as the flow sees them with the product's configuration and
# platform folder, and with the thresholds of its final database where
# those differ from the flow's (VIEW_VT)
VIEW_PRINT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(VIEW_CONFIG)) PLATFORM_DIR=$(abspath $(VIEW_PLATFORM_DIR)) \
  WORK_HOME=$(abspath $(VIEW_WORK))/flow FLOW_VARIANT=views $(if $(VIEW_VT),ASAP7_USE_VT='$(VIEW_VT)')

VIEW_ENV = VIEWS_TOP=$(VIEW_TOP) VIEWS_DIR=$(VIEWS) VIEWS_SOURCE=$(VIEW_SOURCE) VIEWS_WORK=$(VIEW_WORK) \
  VIEWS_FLOW_FILES=$(VIEW_WORK)/flow_files.txt VIEWS_RUN='$(VIEW_RUN)'

# tool, script, log
define view_session
$(VIEW_ENV) $(1) -exit -no_splash -threads $(VIEW_THREADS) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

.PHONY: views views-check view-check-steps

views: $(VIEW_FILES)

# The results are copied first, because a later flow run rewrites them in
# place.
$(VIEW_SOURCE)/6_final.odb: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.spef $(VIEW_RESULTS)/6_final.gds $(@D)/
	cp $(VIEW_RESULTS)/6_final.odb $@
	{ echo "run: $(VIEW_RUN)"; echo "results: $(abspath $(VIEW_RESULTS))"; \
	  cd $(@D) && sha256sum 6_final.odb 6_final.spef 6_final.gds; } > $(@D)/origin.txt

$(VIEW_WORK)/flow_files.txt: $(VIEW_SOURCE)/6_final.odb $(VIEW_PLATFORM_DIR)/config.mk $(VIEW_CONFIG)
	@mkdir -p $(@D)
	$(VIEW_PRINT) print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
	  print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-PLATFORM_TCL > $@.tmp
	mv $@.tmp $@

$(VIEWS)/$(VIEW_TOP).gds: $(VIEW_SOURCE)/6_final.odb
	cp $(VIEW_SOURCE)/6_final.gds $@

# The kit has one set of extraction rules, so every corner's SPEF is the
# flow's one extraction.
$(VIEWS)/$(VIEW_TOP)_%.spef: $(VIEW_SOURCE)/6_final.odb
	cp $(VIEW_SOURCE)/6_final.spef $@

$(VIEWS)/$(VIEW_TOP).lef $(VIEWS)/$(VIEW_TOP).v $(VIEWS)/$(VIEW_TOP)_pg.v &: $(VIEW_WORK)/flow_files.txt \
  flow/views/write_views.tcl flow/views/view_files.tcl
	VIEWS_STEP=layout $(call view_session,openroad,flow/views/write_views.tcl,$(VIEW_WORK)/layout.log)

$(VIEWS)/$(VIEW_TOP)_%.lib: $(VIEW_WORK)/flow_files.txt flow/views/write_views.tcl flow/views/view_files.tcl \
  flow/views/finish_liberty.py flow/constraints/func.sdc
	VIEWS_STEP=model VIEWS_CORNER=$* $(call view_session,openroad,flow/views/write_views.tcl,$(VIEW_WORK)/model_$*.log)
	python3 flow/views/finish_liberty.py --top $(VIEW_TOP) --raw $(VIEW_WORK)/$(VIEW_TOP)_$*.raw.lib \
	  --notes $(VIEW_WORK)/$(VIEW_TOP)_$*.notes --corner $* --run '$(VIEW_RUN)' --out $@

$(VIEWS)/$(VIEW_TOP)_%.sdc: $(VIEW_WORK)/flow_files.txt flow/views/write_views.tcl flow/views/view_files.tcl \
  flow/constraints/%.sdc
	VIEWS_STEP=constraints VIEWS_MODE=$* $(call view_session,openroad,flow/views/write_views.tcl,$(VIEW_WORK)/constraints_$*.log)

# READ-BACK
# Every view is read in a session of its own. A step that fails leaves no
# figures, and the report counts it as a miss, so the steps' own status is
# not needed here.
VIEW_CHECK_STEPS := netlist power_netlist gds $(foreach corner,$(VIEW_CORNERS),library_$(corner) block_$(corner) \
  model_$(corner)) constraints_func_SS constraints_func_FF constraints_shift_SS

views-check: views
	rm -rf $(VIEW_CHECKS)
	mkdir -p $(VIEW_CHECKS)
	-$(MAKE) --no-print-directory -k view-check-steps
	python3 flow/views/views_report.py --views $(VIEWS) --top $(VIEW_TOP)

view-check-steps: $(addprefix $(VIEW_CHECKS)/,$(addsuffix .txt,$(VIEW_CHECK_STEPS)))

$(VIEW_CHECKS)/gds.txt: FORCE
	klayout -b -r flow/views/check_gds.py -rd top=$(VIEW_TOP) -rd gds=$(VIEWS)/$(VIEW_TOP).gds \
	  -rd lef=$(VIEWS)/$(VIEW_TOP).lef -rd result=$@ > $(VIEW_CHECKS)/gds.log 2>&1 || { tail -20 $(VIEW_CHECKS)/gds.log; exit 1; }

$(VIEW_CHECKS)/netlist.txt $(VIEW_CHECKS)/power_netlist.txt: $(VIEW_CHECKS)/%.txt: FORCE
	VIEWS_STEP=$* VIEWS_RESULT=$@ $(call view_session,openroad,flow/views/check_views.tcl,$(VIEW_CHECKS)/$*.log)

$(VIEW_CHECKS)/library_%.txt: FORCE
	VIEWS_STEP=library VIEWS_CORNER=$* VIEWS_RESULT=$@ \
	  $(call view_session,openroad,flow/views/check_views.tcl,$(VIEW_CHECKS)/library_$*.log)

$(VIEW_CHECKS)/block_%.txt: FORCE
	VIEWS_STEP=block VIEWS_CORNER=$* VIEWS_RESULT=$@ \
	  $(call view_session,openroad,flow/views/check_views.tcl,$(VIEW_CHECKS)/block_$*.log)

$(VIEW_CHECKS)/model_%.txt: FORCE
	VIEWS_STEP=model VIEWS_CORNER=$* VIEWS_RESULT=$@ \
	  $(call view_session,sta,flow/views/check_views.tcl,$(VIEW_CHECKS)/model_$*.log)

# constraints_MODE_CORNER
$(VIEW_CHECKS)/constraints_%.txt: FORCE
	VIEWS_STEP=constraints VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_RESULT=$@ \
	  $(call view_session,sta,flow/views/check_views.tcl,$(VIEW_CHECKS)/constraints_$*.log)
