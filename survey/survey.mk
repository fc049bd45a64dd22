# POWER AND AREA SURVEY
# Every input is a variable, so that the same targets survey a later release
# for the before-and-after figures.
SURVEY_MAKEFILE := $(lastword $(MAKEFILE_LIST))
SURVEY_ODB ?= build/flow/results/asap7/rigaudon_lta/eco/6_final.odb
SURVEY_STAGES ?= build/flow/results/asap7/rigaudon_lta/base
SURVEY_SIGNOFF ?= build/signoff/rigaudon_lta-eco
SURVEY_FLOW_CONFIG ?= flow/config.mk
SURVEY_PLATFORM ?= build/platform/asap7
SURVEY_TAG ?= $(notdir $(patsubst %/,%,$(dir $(SURVEY_ODB))))
SURVEY_OUT ?= build/survey/$(SURVEY_TAG)
SURVEY_JOBS ?= 4

# Optional: the sign-off folder of the stages' own routed database, where it
# differs from the surveyed one (an ECO), for a second hold comparison.
SURVEY_STAGE_SIGNOFF ?=

# The margin is read as the flow reads it, since a product's configuration
# may take it from the file that it includes.
FLOW_HOME ?= /opt/orfs/flow
SURVEY_HOLD_MARGIN ?= $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(SURVEY_FLOW_CONFIG)) PLATFORM_DIR=$(abspath $(SURVEY_PLATFORM)) \
  WORK_HOME=$(SURVEY_DIR)/flow FLOW_VARIANT=print print-HOLD_SLACK_MARGIN | sed -n 's/^HOLD_SLACK_MARGIN: *//p')

SURVEY_DIR = $(abspath $(SURVEY_OUT))
SURVEY_FROM = $(abspath $(SURVEY_SIGNOFF))
SURVEY_LIBRARIES = $(SURVEY_DIR)/libraries.txt
SURVEY_SESSION = openroad -exit -no_splash -threads 1
SURVEY_ENV = SURVEY_LIBRARIES=$(SURVEY_LIBRARIES) SURVEY_ODB=$(abspath $(SURVEY_ODB)) \
  SURVEY_SDC=$(abspath flow/constraints/func.sdc)
SURVEY_COMMON = $(SURVEY_LIBRARIES) $(SURVEY_ODB) survey/session.tcl

# script, log
survey_session = $(SURVEY_SESSION) $(1) > $(2) 2>&1 || { tail -5 $(2); echo "survey: $(1) failed, see $(2)"; exit 1; }

SURVEY_REPORTS = $(addprefix $(SURVEY_DIR)/,clock/report.txt power/report.txt setup/report.txt hold/report.txt \
  hold_classes/report.txt)

.PHONY: survey survey-reports

survey:
	@mkdir -p $(SURVEY_DIR)
	$(MAKE) --no-print-directory -f $(SURVEY_MAKEFILE) -j$(SURVEY_JOBS) survey-reports
	@for report in $(SURVEY_REPORTS); do echo "survey: $$report"; done

survey-reports: $(SURVEY_REPORTS)

$(SURVEY_LIBRARIES): survey/libraries.py $(SURVEY_SIGNOFF)/timing/func/SS/sta.tcl \
  $(SURVEY_SIGNOFF)/timing/func/FF/sta.tcl $(SURVEY_SIGNOFF)/power/power.tcl $(SURVEY_FLOW_CONFIG)
	python3 survey/libraries.py --signoff $(SURVEY_FROM) --flow-config $(SURVEY_FLOW_CONFIG) \
	  --platform $(SURVEY_PLATFORM) --flow-home $(FLOW_HOME) --out $@

# CLOCK ARRIVAL
# The fast corner's session also traces the functional hold transfers.
$(SURVEY_DIR)/clock/gates_SS.tsv: $(SURVEY_COMMON) $(SURVEY_SIGNOFF)/parasitics/SS.spef survey/clock_arrival.tcl
	@mkdir -p $(@D)
	$(SURVEY_ENV) SURVEY_SPEF=$(SURVEY_FROM)/parasitics/SS.spef SURVEY_CORNER=SS SURVEY_WORK=$(@D) \
	  $(call survey_session,survey/clock_arrival.tcl,$(@D)/clock_SS.log)

$(SURVEY_DIR)/clock/transfers.tsv: $(SURVEY_COMMON) $(SURVEY_SIGNOFF)/parasitics/FF.spef survey/clock_arrival.tcl \
  flow/reports/hold_buffer_classes.tcl
	@mkdir -p $(@D)
	$(SURVEY_ENV) SURVEY_SPEF=$(SURVEY_FROM)/parasitics/FF.spef SURVEY_CORNER=FF SURVEY_WORK=$(@D) SURVEY_TRANSFERS=1 \
	  SURVEY_HOLD_CLASSES=$(abspath flow/reports/hold_buffer_classes.tcl) \
	  $(call survey_session,survey/clock_arrival.tcl,$(@D)/clock_FF.log)

$(SURVEY_DIR)/clock/report.txt: $(SURVEY_DIR)/clock/gates_SS.tsv $(SURVEY_DIR)/clock/transfers.tsv \
  survey/clock_arrival.py survey/tables.py
	python3 survey/clock_arrival.py --work $(@D) --signoff $(SURVEY_FROM) --odb $(abspath $(SURVEY_ODB)) --report $@ \
	  > $(@D)/report.log || { cat $(@D)/report.log; exit 1; }

# POWER
$(SURVEY_DIR)/power/classes.tsv: $(SURVEY_COMMON) $(SURVEY_SIGNOFF)/parasitics/TT.spef \
  $(SURVEY_SIGNOFF)/power/ports.sdc $(SURVEY_SIGNOFF)/activity/activity.tcl survey/power_trace.tcl
	@mkdir -p $(@D)
	$(SURVEY_ENV) SURVEY_SPEF=$(SURVEY_FROM)/parasitics/TT.spef SURVEY_PORT_LOADS=$(SURVEY_FROM)/power/ports.sdc \
	  SURVEY_ACTIVITY=$(SURVEY_FROM)/activity/activity.tcl SURVEY_WORK=$(@D) \
	  $(call survey_session,survey/power_trace.tcl,$(@D)/power.log)

$(SURVEY_DIR)/power/report.txt: $(SURVEY_DIR)/power/classes.tsv $(SURVEY_SIGNOFF)/power/instances.tsv \
  survey/power_split.py survey/tables.py
	python3 survey/power_split.py --work $(@D) --signoff $(SURVEY_FROM) --odb $(abspath $(SURVEY_ODB)) --report $@ \
	  > $(@D)/report.log || { cat $(@D)/report.log; exit 1; }

# SETUP SLACK
$(SURVEY_DIR)/setup/cells_SS.tsv: $(SURVEY_COMMON) $(SURVEY_SIGNOFF)/parasitics/SS.spef survey/setup_slack.tcl
	@mkdir -p $(@D)
	$(SURVEY_ENV) SURVEY_SPEF=$(SURVEY_FROM)/parasitics/SS.spef SURVEY_CORNER=SS SURVEY_WORK=$(@D) \
	  $(call survey_session,survey/setup_slack.tcl,$(@D)/setup_SS.log)

$(SURVEY_DIR)/setup/report.txt: $(SURVEY_DIR)/setup/cells_SS.tsv survey/setup_slack.py survey/tables.py
	python3 survey/setup_slack.py --cells $< --signoff $(SURVEY_FROM) --odb $(abspath $(SURVEY_ODB)) --report $@ \
	  > $(@D)/report.log || { cat $(@D)/report.log; exit 1; }

# HOLD, FLOW AGAINST SIGN-OFF
$(SURVEY_DIR)/hold/flow.tsv: $(SURVEY_LIBRARIES) $(SURVEY_STAGES)/5_1_grt.odb $(SURVEY_STAGES)/5_1_grt.sdc \
  survey/session.tcl survey/hold_flow.tcl
	@mkdir -p $(@D)
	$(SURVEY_ENV) SURVEY_STAGE_ODB=$(abspath $(SURVEY_STAGES))/5_1_grt.odb \
	  SURVEY_STAGE_SDC=$(abspath $(SURVEY_STAGES))/5_1_grt.sdc SURVEY_WORK=$(@D) \
	  $(call survey_session,survey/hold_flow.tcl,$(@D)/flow.log)

$(SURVEY_DIR)/hold/routed.tsv: $(SURVEY_COMMON) $(SURVEY_SIGNOFF)/parasitics/SS.spef \
  $(SURVEY_SIGNOFF)/parasitics/FF.spef survey/hold_routed.tcl
	@mkdir -p $(@D)
	$(SURVEY_ENV) SURVEY_SPEF_SLOW=$(SURVEY_FROM)/parasitics/SS.spef SURVEY_SPEF_FAST=$(SURVEY_FROM)/parasitics/FF.spef \
	  SURVEY_WORK=$(@D) $(call survey_session,survey/hold_routed.tcl,$(@D)/routed.log)

$(SURVEY_DIR)/hold/report.txt: $(SURVEY_DIR)/hold/flow.tsv $(SURVEY_DIR)/hold/routed.tsv survey/hold_gap.py \
  survey/tables.py
	python3 survey/hold_gap.py --work $(@D) --signoff $(SURVEY_FROM) \
	  $(if $(SURVEY_STAGE_SIGNOFF),--stage-signoff $(abspath $(SURVEY_STAGE_SIGNOFF))) \
	  --stage-odb $(abspath $(SURVEY_STAGES))/5_1_grt.odb --odb $(abspath $(SURVEY_ODB)) \
	  --margin $(or $(SURVEY_HOLD_MARGIN),$(error survey: no HOLD_SLACK_MARGIN from $(SURVEY_FLOW_CONFIG))) \
	  --report $@ > $(@D)/report.log || { cat $(@D)/report.log; exit 1; }

# HOLD BUFFER CLASSES
$(SURVEY_DIR)/hold_classes/classes.txt: $(SURVEY_ODB) flow/reports/hold_buffer_classes.tcl
	@mkdir -p $(@D)
	HOLD_ODB=$(abspath $(SURVEY_ODB)) HOLD_REPORT=$@ \
	  $(call survey_session,flow/reports/hold_buffer_classes.tcl,$(@D)/classes.log)

$(SURVEY_DIR)/hold_classes/report.txt: $(SURVEY_DIR)/hold_classes/classes.txt survey/hold_classes.py
	python3 survey/hold_classes.py --classes $< --odb $(abspath $(SURVEY_ODB)) --report $@ \
	  > $(@D)/report.log || { cat $(@D)/report.log; exit 1; }
