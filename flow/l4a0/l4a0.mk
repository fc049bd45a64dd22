# REVISION A0 OF THE FOUR-LANE DERIVATIVE
# rigaudon_lta_l4 with spare cells, built by release 1.3's flow with the
# spare step into its own variant folders (a0 for the flow, a0_eco for its
# post-route ECO), platform folder and margin record, on the derivative's
# thread count. The layout holds 870 spare gates and flops (specification,
# section "Spare cells").
L4A0_THREADS := 4
L4A0_TOP := rigaudon_lta_l4
L4A0_LANES := 4

$(eval $(call product_flow,l4a0,L4A0,flow/l4a0/config.mk,rigaudon_lta_l4,a0,$(L4A0_THREADS),designs/rigaudon_lta_l4.json,flow/l4a0/stage_margins.toml,4,flow/l4/layer_rc.tcl,flow/l4a0/spares.tcl))
$(eval $(call derivative_steps,l4a0,L4A0,a0,a0_eco,rigaudon_lta_l4_a0,870))

# PLACED PICTURE
# The placed layout with the spare gates, flops and ties drawn over the
# cells, from a DEF written for it.
L4A0_PICTURES := $(BUILD)/l4a0_pictures

.PHONY: l4a0-placed-image
l4a0-placed-image: l4a0-place
	@mkdir -p $(L4A0_PICTURES)
	echo 'read_db $(L4A0_RESULTS)/3_place.odb; write_def $(L4A0_PICTURES)/3_place.def' \
	  | openroad -exit -no_splash -threads 1 > $(L4A0_PICTURES)/def.log 2>&1 || { tail -5 $(L4A0_PICTURES)/def.log; exit 1; }
	klayout -zz -r flow/scripts/layout_image.py -rd layout_def=$(L4A0_PICTURES)/3_place.def \
	  -rd lefs=$(subst $(eval) ,$(comma),$(addprefix $(CURDIR)/$(L4A0_PLATFORM_DIR)/lef/,$(IMAGE_LEFS))) \
	  -rd hide=M8,M9,V7,V8 -rd mark='^spare_g' -rd png=$(L4A0_PICTURES)/placed_l4a0.png
	cp $(L4A0_PICTURES)/placed_l4a0.png runs/placed_l4a0.png
