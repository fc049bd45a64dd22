include = ["signoff/rigaudon_lta.limits.toml", "signoff/rigaudon_lta.design.toml"]

[files]
synth = "build/flow/results/asap7/rigaudon_lta/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rigaudon_lta/base/6_final.odb"
gds = "build/flow/results/asap7/rigaudon_lta/base/6_final.gds"
