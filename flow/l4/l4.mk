# FOUR-LANE DERIVATIVE
# rigaudon_lta_l4 is built by the release 1.2 flow into its own results and
# platform folders, with its own margin record. It runs on fewer threads so
# that both products can be built side by side.
L4_THREADS := 4
L4_TOP := rigaudon_lta_l4
L4_LANES := 4

include flow/l4/derivative.mk

$(eval $(call product_flow,l4,L4,flow/l4/config.mk,rigaudon_lta_l4,base,$(L4_THREADS),designs/rigaudon_lta_l4.json,flow/l4/stage_margins.toml,4,flow/l4/layer_rc.tcl))
$(eval $(call derivative_steps,l4,L4,base,eco,rigaudon_lta_l4,0))
