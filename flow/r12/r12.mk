# RELEASE 1.2 FLOW
# The five-lane block is built by release 1.2's own flow configuration,
# hook scripts, stage margins and platform folder.
R12_BASE_CONFIG := flow/r12/config.mk
R12_SCRIPTS := flow/r12/scripts

R12_THREADS := 6

# THRESHOLDS OF THE FINAL DATABASE
# The final stage moves signal cells from LVT to RVT on the routed database
# where setup allows (flow/r12/scripts/routed_vt.tcl), for power: RVT draws
# less internal power and has less input capacitance, and the cell's outline,
# pins and blockages are those of its LVT twin, so no wire changes. Every
# reader of the final database loads RVT too (R12_ROUTED_VT). A cell is
# moved only while every path through it and through its drivers keeps the
# floor, or its own slack where that was lower. At 90 ps no endpoint under
# 90 ps of setup at SS changes, so the worst setup and the stage-margin
# check, whose 500 worst endpoints lay between 32.4 and 88.0 ps on the
# layout before the move, read the flow's own timing.
R12_ROUTED_VT := LVT SLVT RVT
ROUTED_VT_FLOOR_PS := 90

include flow/product.mk
$(eval $(call product_flow,r12,R12,flow/r12/config.mk,rigaudon_lta,r12,$(R12_THREADS),design.json,flow/r12/stage_margins.toml,$(NUM_LANES),,,$(R12_ROUTED_VT)))

# CHECKS OF THE RECOVERY TARGETS
# Port hold at SS and FF in both modes, each timed in a session of its own,
# pin nets, hold buffers and the SLVT share, with the bounds of the
# specification's section "Power and area recovery".
R12_HOLD_BUFFERS_MAX := 1919
R12_HOLD_AREA_MAX := 140
R12_SLVT_PCT_MAX := 5.6
R12_SIGNOFF := $(BUILD)/signoff/rigaudon_lta-r12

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

# PICTURE
r12-image: r12-final
	klayout -zz -r flow/scripts/layout_image.py -rd layout_def=$(R12_RESULTS)/6_final.def \
	  -rd lefs=$(subst $(eval) ,$(comma),$(addprefix $(CURDIR)/$(R12_PLATFORM_DIR)/lef/,$(IMAGE_LEFS))) \
	  -rd hide=M8,M9,V7,V8 -rd png=$(WORK_HOME)/layout_r12.png
	cp $(WORK_HOME)/layout_r12.png runs/layout.png
