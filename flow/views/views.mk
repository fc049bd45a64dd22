# HAND-OFF VIEWS
VIEWS := $(BUILD)/views
VIEW_SOURCE := $(VIEWS)/source
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(addprefix $(VIEWS)/rigaudon_lta,.gds .lef .v _pg.v .spef .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

VIEW_SESSION = VIEWS_DIR=$(VIEWS) VIEWS_FLOW_FILES=$(VIEWS)/flow_files.txt VIEWS_ODB=$(VIEW_SOURCE)/6_final.odb \
  VIEWS_SPEF=$(VIEW_SOURCE)/6_final.spef VIEWS_SDC=flow/constraints/func.sdc \
  openroad -exit -no_splash -threads 1 flow/views/write_views.tcl

.PHONY: views views-check

views: $(VIEW_FILES)

# The results are copied first, because a later flow run rewrites them in
# place while the views are being written.
$(VIEW_SOURCE)/6_final.odb: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/6_final.gds $(@D)/

$(VIEWS)/flow_files.txt: $(VIEW_SOURCE)/6_final.odb $(PLATFORM_DIR)/config.mk flow/config.mk
	$(ORFS) print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
	  print-TECH_LEF print-PLATFORM_TCL > $@.tmp
	mv $@.tmp $@

$(VIEWS)/rigaudon_lta.gds $(VIEWS)/rigaudon_lta.spef: $(VIEWS)/rigaudon_lta.%: $(VIEW_SOURCE)/6_final.odb
	cp $(VIEW_SOURCE)/6_final.$* $@

$(VIEWS)/rigaudon_lta.lef $(VIEWS)/rigaudon_lta.v $(VIEWS)/rigaudon_lta_pg.v &: $(VIEWS)/flow_files.txt flow/views/write_views.tcl
	VIEWS_STEP=layout $(VIEW_SESSION) > $(VIEWS)/layout.log 2>&1 || { tail -20 $(VIEWS)/layout.log; exit 1; }

$(VIEWS)/rigaudon_lta_%.lib: $(VIEWS)/flow_files.txt flow/views/write_views.tcl flow/constraints/func.sdc
	VIEWS_STEP=model VIEWS_CORNER=$* $(VIEW_SESSION) > $(VIEWS)/model_$*.log 2>&1 || { tail -20 $(VIEWS)/model_$*.log; exit 1; }

$(VIEWS)/rigaudon_lta.sdc: $(VIEWS)/rigaudon_lta_SS.lib
	cp $(VIEWS)/rigaudon_lta.raw.sdc $@

# READ-BACK
VIEW_CHECK = VIEWS_DIR=$(VIEWS) VIEWS_FLOW_FILES=$(VIEWS)/flow_files.txt

views-check: views
	rm -f $(VIEWS)/check_*.txt
	VIEWS_STEP=check_lef $(VIEW_CHECK) openroad -exit -no_splash -threads 1 flow/views/write_views.tcl
	VIEWS_STEP=check_netlist $(VIEW_CHECK) sta -exit -no_splash -threads 1 flow/views/write_views.tcl
	for corner in $(VIEW_CORNERS); do \
	  VIEWS_STEP=check_model VIEWS_CORNER=$$corner $(VIEW_CHECK) sta -exit -no_splash -threads 1 flow/views/write_views.tcl || exit 1; \
	done
