# POST-ROUTE HOLD ECO
# A few long port nets read up to 28 ps less hold on extracted parasitics
# than on the estimate that the flow repaired them on, past its 9 ps
# margin. Their paths get a hold cell on the routed database, by the scripts
# of the boundary ECO as they are. The flow's results stay as built, and the
# ECO writes its own beside them, which every later step reads.
L4_ECO_RESULTS := $(WORK_HOME)/results/asap7/rigaudon_lta_l4/eco
L4_ECO_REPORTS := $(WORK_HOME)/reports/asap7/rigaudon_lta_l4/eco
L4_ECO_LOGS := $(WORK_HOME)/logs/asap7/rigaudon_lta_l4/eco
L4_ECO_WORK := $(BUILD)/eco_l4
L4_ECO_TIMING := $(L4_ECO_WORK)/timing
L4_ECO_ROUTE := $(L4_ECO_WORK)/route
L4_ECO_PLAN := $(L4_ECO_WORK)/plan.txt
ORFS_L4_ECO = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ORFS_L4))
L4_LAYOUT := $(L4_ECO_RESULTS)

# The ECO's results stand in for every file of the flow's final results
# that sign-off, the checks, the views and the picture read.
L4_FINAL_FILES := 6_final.odb 6_final.gds 6_final.spef 6_final.sdc 6_final.def 6_final.v

.PHONY: l4-eco l4-eco-plan

# PORT TIMING AND PIN NETS OF THE ROUTED FLOW
# plan.py reads its timing as release_MODE_CORNER.txt, release being the
# database that the ECO starts from.
$(eval $(call l4_port_figures,$(L4_ECO_TIMING),release,$(L4_RESULTS),$(L4_ECO_WORK)/pin_nets_release.tsv))

# PLAN
L4_ECO_TIMING_FILES := $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(L4_ECO_TIMING)/release_$(mode)_$(corner).txt))

$(L4_ECO_PLAN): $(L4_ECO_WORK)/pin_nets_release.tsv $(L4_ECO_TIMING_FILES) eco/plan.py flow/l4/eco.mk
	python3 eco/plan.py --pin-nets $< --timing $(L4_ECO_TIMING) --bound-ff $(ECO_PIN_NET_BOUND_FF) \
	  --hold-ps $(ECO_PORT_HOLD_PS) --plan $@.tmp > $(L4_ECO_WORK)/plan.log || { cat $(L4_ECO_WORK)/plan.log; exit 1; }
	mv $@.tmp $@
	cat $(L4_ECO_WORK)/plan.log

l4-eco-plan: $(L4_ECO_PLAN)

# EDITS AND ROUTING
# Three sessions, as in the boundary ECO: the edits and the incremental
# global route, the detailed route of the touched nets alone, then the
# checks and the fill. The router holds every other wire and misses a
# corner-spacing conflict with a held one, so the result is checked around
# the touched nets, and a held net in conflict is rerouted with them in a
# further round, three rounds at most. A plan with no edit has nothing to
# route, so the flow's final database is taken over unchanged and the log
# says so.
L4_ECO_INPUTS := $(L4_RESULTS)/6_final.odb $(L4_RESULTS)/6_1_fill.odb $(L4_ECO_PLAN) $(L4_FLOW_FILES) eco/eco.tcl \
  eco/route_touched.py eco/finish.tcl flow/l4/eco_conflicts.tcl
$(eval $(call stamp,$(L4_ECO_WORK)/eco.sig,$(L4_ECO_INPUTS),$(L4_THREADS)))
L4_ECO_ENV = ECO_FLOW_FILES=$(L4_FLOW_FILES) ECO_START=$(L4_RESULTS)/6_final.odb ECO_PLAN=$(L4_ECO_PLAN) \
  ECO_SUMMARY=$(L4_ECO_ROUTE)/summary.txt ECO_REPORTS=$(L4_ECO_ROUTE) ECO_PRE_ROUTE=$(L4_ECO_ROUTE)/pre_route.odb \
  ECO_TOUCHED=$(L4_ECO_ROUTE)/touched_nets.txt ECO_ROUTED=$(L4_ECO_ROUTE)/routed.odb ECO_THREADS=$(L4_THREADS)
L4_ECO_EDITS = grep -qE '^(move|hold|free) ' $(L4_ECO_PLAN)

$(L4_RESULTS)/6_1_fill.odb: $(L4_RESULTS)/6_final.gds ;

$(L4_ECO_RESULTS)/6_1_fill.odb: $(L4_ECO_WORK)/eco.sig
	rm -rf $(L4_ECO_RESULTS) $(L4_ECO_REPORTS) $(L4_ECO_LOGS) $(L4_ECO_ROUTE)
	mkdir -p $(L4_ECO_RESULTS) $(L4_ECO_ROUTE)
	set -e; test -s $(L4_ECO_PLAN) || { echo "l4-eco: no plan in $(L4_ECO_PLAN)"; exit 1; }; \
	if ! $(L4_ECO_EDITS); then \
	  echo "l4-eco: the plan holds no edit, so the flow's routed database is taken over unchanged" \
	    | tee $(L4_ECO_ROUTE)/summary.txt; \
	  cp $(L4_RESULTS)/6_1_fill.odb $@; \
	else \
	  cp $(L4_ECO_PLAN) $(L4_ECO_ROUTE)/plan.txt; \
	  for round in 1 2 3; do \
	    $(L4_ECO_ENV) ECO_PLAN=$(L4_ECO_ROUTE)/plan.txt openroad -exit -no_splash -threads $(L4_THREADS) eco/eco.tcl \
	      > $(L4_ECO_ROUTE)/edit.log 2>&1 || { tail -20 $(L4_ECO_ROUTE)/edit.log; exit 1; }; \
	    $(L4_ECO_ENV) openroad -python -exit eco/route_touched.py > $(L4_ECO_ROUTE)/route.log 2>&1 \
	      || { tail -20 $(L4_ECO_ROUTE)/route.log; exit 1; }; \
	    $(L4_ECO_ENV) ECO_RESULT=$@.tmp openroad -exit -no_splash -threads $(L4_THREADS) eco/finish.tcl \
	      > $(L4_ECO_ROUTE)/finish.log 2>&1 || { tail -20 $(L4_ECO_ROUTE)/finish.log; exit 1; }; \
	    cat $(L4_ECO_ROUTE)/summary.txt; \
	    grep '^eco:' $(L4_ECO_ROUTE)/route.log; \
	    $(L4_ECO_ENV) ECO_CHECK_ODB=$@.tmp ECO_DRC_REPORT=$(L4_ECO_ROUTE)/drc_$$round.rpt \
	      ECO_CONFLICTS=$(L4_ECO_ROUTE)/conflicts_$$round.txt openroad -exit -no_splash -threads $(L4_THREADS) \
	      flow/l4/eco_conflicts.tcl > $(L4_ECO_ROUTE)/conflicts_$$round.log 2>&1 \
	      || { tail -20 $(L4_ECO_ROUTE)/conflicts_$$round.log; exit 1; }; \
	    grep '^eco conflicts:' $(L4_ECO_ROUTE)/conflicts_$$round.log; \
	    if [ ! -s $(L4_ECO_ROUTE)/conflicts_$$round.txt ]; then break; fi; \
	    if [ $$round = 3 ]; then echo "l4-eco: conflicts with held wires remain after three rounds"; exit 1; fi; \
	    { echo "# held nets in conflict after round $$round, rerouted with the touched ones"; \
	      sed 's/^/free /' $(L4_ECO_ROUTE)/conflicts_$$round.txt; echo; } >> $(L4_ECO_ROUTE)/plan.txt; \
	  done; \
	  mv $@.tmp $@; \
	fi
	cp $(L4_RESULTS)/6_final.sdc $(L4_ECO_RESULTS)/6_1_fill.sdc

# FINAL REPORT AND GDS
# The flow's own last stage extracts the SPEF and writes the netlist, DEF
# and GDS of the edited database as it does for the flow's. The GDS is
# streamed from the DEF in a call of its own, because under make -j the two
# steps of one call ran side by side and the stream found no DEF.
L4_ECO_FINAL_INPUTS := $(L4_ECO_RESULTS)/6_1_fill.odb $(L4_ECO_PLAN) $(L4_CONFIG) $(R12_BASE_CONFIG) \
  $(L4_PLATFORM_STAMP) flow/scripts/final_timing.tcl
$(eval $(call stamp,$(L4_ECO_WORK)/final.sig,$(L4_ECO_FINAL_INPUTS),$(L4_LANES) $(L4_THREADS)))

$(L4_ECO_RESULTS)/6_final.gds: $(L4_ECO_WORK)/final.sig
	rm -f $(addprefix $(L4_ECO_RESULTS)/,$(L4_FINAL_FILES))
	set -e; test -s $(L4_ECO_PLAN) || { echo "l4-eco: no plan in $(L4_ECO_PLAN)"; exit 1; }; \
	if ! $(L4_ECO_EDITS); then \
	  cp $(addprefix $(L4_RESULTS)/,$(L4_FINAL_FILES)) $(L4_ECO_RESULTS)/; \
	  echo "l4-eco: no edit, so $(L4_FINAL_FILES) are copies of the flow's in $(L4_RESULTS)" \
	    | tee -a $(L4_ECO_ROUTE)/summary.txt; \
	else \
	  cp $(L4_RESULTS)/6_final.sdc $(L4_ECO_RESULTS)/6_final.sdc; \
	  $(ORFS_L4_ECO) do-6_report; \
	  $(ORFS_L4_ECO) do-gds; \
	  cat $(L4_ECO_REPORTS)/6_final_timing.rpt; \
	fi

$(addprefix $(L4_ECO_RESULTS)/,$(filter-out 6_final.gds,$(L4_FINAL_FILES))): $(L4_ECO_RESULTS)/6_final.gds ;

l4-eco: $(L4_ECO_RESULTS)/6_final.gds
