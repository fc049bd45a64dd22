include = ["signoff/rigaudon_lta_l4.limits.toml", "signoff/rigaudon_lta_l4.design.toml"]

# The four-lane derivative, built by the release 1.2 flow into its own
# results folder, with the hold cells of its post-route ECO.
[files]
synth = "build/flow/results/asap7/rigaudon_lta_l4/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rigaudon_lta_l4/eco/6_final.odb"
gds = "build/flow/results/asap7/rigaudon_lta_l4/eco/6_final.gds"

# GOALS
# Release 1.2's setup goal in func at SS
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0219

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# OUTLINE
# The specification's derivation, section "Four-lane derivative": 4,030 um2
# of synthesized cells and eight banks of 281 um2 at 54% give 11,625 um2 of
# core, 91.12 x 127.57 um at 1.4:1, and the 2 um core margin a die of 95.12 x
# 131.57 um.
[[goal]]
figure = "die_area_um2"
max = 12516
