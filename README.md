# Rigaudon-LTA

Rigaudon-LTA is the double-buffered long-term integrator at the end of one X-engine slice of an FX
radio correlator. Each of its five lanes adds one complex cross-product per cycle into a cell of its
integrating SRAM bank, with in-flight sums forwarded. At every change of the integration tag the block
swaps banks without a stall, and drains the finished bank through one shared normalizer (exact division
by the count, FP32 round to nearest even) as 128-bit records on AXI4-Stream. Registers and counters sit
behind a 32-bit AXI4-Lite port on a divide-by-two register clock made inside the block. It is built on
ASAP7 with OpenROAD-flow-scripts for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![routed layout](runs/layout.png)

The design is **not signed off** yet. The first full sign-off run on the routed block passed timing in
both modes at SS, TT and FF, DRC, LVS, routing, power and IR drop, and failed on items of the sign-off file,
the testbench and five unbuffered scan outputs, all since mended (runs record "First full sign-off run").
The next full run is the sign-off candidate.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| clock at SS, setup | 943 ps, slack >= 0 | +34.9 ps (sign-off, extracted, 5% OCV) | first full sign-off run | dec9db5 |
| hold at FF | slack >= 0 | +2.8 ps | first full sign-off run | dec9db5 |
| scan shift at 10 ns | slack >= 0 | setup +447.9 ps, hold +3.0 ps at FF | first full sign-off run | dec9db5 |
| static IR drop | 3% per rail | 2.01% VDD, 1.70% VSS | first full sign-off run | dec9db5 |
| DRC, LVS, routing | no marker | 0 beyond the stock rules, LVS clean, 0 router violations | first full sign-off run | dec9db5 |
| clock-pin slew at TT | 60 ps | 31.4 ps | first full sign-off run | dec9db5 |
| port registers from the mean | 47.2 ps | 36.9 ps | first full sign-off run | dec9db5 |
| SLVT share | at most 32% of instances | 6.1% (placement, four lanes) | `checks/vt_mix.py` | 4b7caa7 |
| starting utilization | 54% | 54.2% (64.6% routed) | placement at five lanes, sign-off | 7951066 |
| outline | 1.4 times taller than wide | core 97.2 x 135.8 um | first full sign-off run | dec9db5 |
| synthesized cells | planned 48,000 | 31,274 at five lanes (26,661 at three, 28,964 at four) | lane count record, sign-off `size` | 4b7caa7 |
| products per 1,000 cycles | at least 4,000 | 5,000 | bench `test=workload` | a168b0a |
| records per 1,000 cycles | at least 1,000 | 1,000 | bench `test=workload` | a168b0a |
| coverage | 90% lines and branches | 99.6% lines, 99.4% branches | `signoff --only coverage` | a168b0a |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | `signoff --only mutants` | a168b0a |
| sum written after acceptance | at most 6 cycles | 5 cycles, proved on the lane | `formal/lta_lane` | ff470ed |
| RC correlation, M2 to M7 | 10% mean error | not yet measured | | |
| stage margins | 25 ps mean optimism | not yet measured | | |

## Status

The RTL is frozen at commit 08dd0c0. A later RTL change needs a reason from a sign-off report, a review
finding or a failing test.

Closed: the specification and reference model, the full RTL at five lanes, the lane proof, the
testbench with coverage and mutants, synthesis with clock gating, the floorplan by rule, scan, clock
tree, routing, GDS, and a first full sign-off run.

Open: the second full sign-off run on the current sources, the RC and stage-margin correlations, and
the hand-off views beyond GDS. The one surviving control mutant is an extra read of an idle bank whose
data no output uses (argued in the design review); it stays listed.

## Building

Tools needed on the machine: `signoff` (the project's sign-off command; only its SIGNOFF PASS is a
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus
Verilog, SymbiYosys with Z3, KLayout and Python 3 with pytest. The ASAP7 kit is used as installed and
nothing of it is kept in this repository.

| command | what it does |
|---|---|
| `bash tests/run_ci.sh` | the test command run by CI: model tests, unit tests, lane proof, sign-off on the sources (lock, design, bench, mutants), the flow through placement with its checks, and the early sign-off |
| `make synth`, `make floorplan`, `make place` | flow stages; a stage reruns when the content of its inputs changes |
| `make ci-flow` | the flow through placement with the floorplan and constraint checks |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the own checks |

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM simulation model |
| `tests/` | unit tests, CI entry point, test inputs (`tests/cases/`) |
| `formal/` | SBY proof of the lane |
| `model/` | Python reference model and its tests |
| `flow/` | kit set-up, constraints by mode, synthesis, hook scripts, flow checks |
| `checks/` | own sign-off scripts for what `signoff` does not measure |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
