include = "signoff/rigaudon_lta.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/rigaudon_lta/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rigaudon_lta/base/6_final.odb"
gds = "build/flow/results/asap7/rigaudon_lta/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# PORTS
# The scan outputs end chains in func too, so the scan ports get the product
# interface's core-clock budget in that mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]
