include = ["signoff/rigaudon_lta.limits.toml", "signoff/rigaudon_lta.design.toml"]
name = "rigaudon_lta-r12"

# Release 1.2 is a new implementation of the release 1.1 RTL by the flow in
# flow/r12.
[files]
synth = "build/flow/results/asap7/rigaudon_lta/r12/1_2_yosys.v"
odb = "build/flow/results/asap7/rigaudon_lta/r12/6_final.odb"
gds = "build/flow/results/asap7/rigaudon_lta/r12/6_final.gds"

# RECOVERY GOALS
# Bounds from the specification, section "Power and area recovery". Release
# 1.1 signed off at 5,408.47 um2 of cells, 99.85 mW in all, of which the
# banks took 83.44 mW, and 1.356 mW of leakage.
[[goal]]
figure = "cell_area_um2"
max = 5408.4

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 15.59

[[goal]]
figure = "power_mw"
max = 99.03

[[goal]]
figure = "leakage_power_mw"
max = 1.356

# Release 1.0's 26.9 ps of setup in func at SS, less 5 ps
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0219

[[goal]]
figure = "hold_slack_ns"
min = 0.0
