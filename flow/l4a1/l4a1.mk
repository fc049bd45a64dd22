# REVISION A1 SIGN-OFF
# A1's layout is made by the metal-only stage on A0's (eco/a1/stage.mk).
# It takes A0's flow stages, platform, configuration and margin record for
# the own checks, and is signed off with the same steps as A0 into its own
# folders, on A0's thread count.
A1_TOP := rigaudon_lta_l4
A1_LANES := 4
A1_DESIGN := designs/rigaudon_lta_l4_a1.json
A1_CONFIG := $(L4A0_CONFIG)
A1_RESULTS := $(L4A0_RESULTS)
A1_LAYOUT := $(WORK_HOME)/results/asap7/rigaudon_lta_l4/a1
A1_PLATFORM_DIR := $(L4A0_PLATFORM_DIR)
A1_MARGINS := $(L4A0_MARGINS)
A1_FLOW_FILES := $(L4A0_FLOW_FILES)
A1_CHECKS := $(BUILD)/checks/l4a1
A1_THREADS := $(L4A0_THREADS)

$(eval $(call product_signoff,l4a1,A1,l4a1,rigaudon_lta_l4_a1,870))

# A1's design names the patched copies, and its sign-off reads the patched
# RTL's own synthesis as the equivalence reference.
signoff-l4a1: l4a1-source l4a1ref-synth

# LEF AGAINST A0
# A metal-only change keeps the block's abstract, so A1's LEF must equal
# A0's but for the header that names the run.
.PHONY: l4a1-lef-check
l4a1-lef-check: l4a1-views l4a0-views
	diff <(grep -v '^#' $(A1_VIEWS)/$(A1_TOP).lef) <(grep -v '^#' $(L4A0_VIEWS)/$(L4A0_TOP).lef) > /dev/null \
	  || { echo "l4a1-lef-check: FAIL, A1's LEF differs from A0's"; exit 1; }
	@echo "l4a1-lef-check: PASS, A1's LEF equals A0's"
