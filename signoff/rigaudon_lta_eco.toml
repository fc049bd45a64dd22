include = ["signoff/rigaudon_lta.limits.toml", "signoff/rigaudon_lta.design.toml"]
name = "rigaudon_lta-eco"

# The ECO changes no logic, so the final netlist is still proved against the
# release's synthesized netlist.
[files]
synth = "build/flow/results/asap7/rigaudon_lta/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rigaudon_lta/eco/6_final.odb"
gds = "build/flow/results/asap7/rigaudon_lta/eco/6_final.gds"

# FROZEN
[frozen]
start = "build/flow/results/asap7/rigaudon_lta/base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO only moves port buffers next to their pins and adds hold buffers on port nets of the release 1.0 layout, so the logic, the ports and their pins, the outline and the clock tree must stay as released"

# ECO GOALS
# Bounds from the specification, section "Boundary ECO": one moved buffer for
# each of the 14 ports over the pin-net bound, one hold cell for the one port
# path under 2.5 ps of hold, the two nets of each moved or added cell, and
# the four released nets of eco/freed_nets.txt.
[[goal]]
figure = "cells_moved"
max = 14

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 34

# Release 1.0 signed off at 0.0269 ns of setup slack in func at SS, and the
# ECO may give up at most 5 ps of it.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0219
