# Rigaudon-LTA

Rigaudon-LTA is the double-buffered long-term integrator at the end of one X-engine slice of an FX
radio correlator. Each of its five lanes adds one complex cross-product per cycle into a cell of its
integrating SRAM bank, with in-flight sums forwarded. At every change of the integration tag the block
swaps banks without a stall, and drains the finished bank through one shared normalizer (exact division
by the count, FP32 round to nearest even) as 128-bit records on AXI4-Stream. Registers and counters sit
behind a 32-bit AXI4-Lite port on a divide-by-two register clock made inside the block. It is built on
ASAP7 with OpenROAD-flow-scripts for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![placed layout](runs/placed.png)

The design is **not signed off**. It is placed at the mission clock; clock tree, routing and the full
sign-off run are the next work (see Status).

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| clock at SS | 943 ps | placed setup WNS +105.7 ps, TNS 0 (ideal clocks) | runs record "Placement at five lanes" | 7951066 |
| synthesized cells | planned 48,000 | 31,432 at five lanes (26,661 at three, 28,964 at four) | runs record "Synthesized cell count by lane count" | 4b7caa7 |
| starting utilization | 54% | 54.2% (59% after placement) | placement at five lanes | 7951066 |
| outline | 1.4 times taller than wide | core 97.3 x 136.1 um | placement at five lanes | 7951066 |
| products per 1,000 cycles | at least 4,000 | see bench | bench workload run | |
| records per 1,000 cycles | at least 1,000 | see bench | bench workload run | |
| SLVT share | at most 32% of instances | 6.1% after placement (four lanes) | own check `checks/vt_mix.py` | 4b7caa7 |
| early sign-off | PARTIAL | PARTIAL: lock, taps, sdc, constrained, exceptions pass | `signoff run --early` on the five-lane placement | 7951066 |

## Status

Closed: the specification and reference model, the full RTL at five lanes, the lane proof, the
testbench, synthesis with clock gating, the floorplan by rule, scan insertion, and placement at 943 ps.

Open: clock tree, routing, GDS, the full sign-off run, static IR drop, the RC and stage-margin
correlations. Each open item of sign-off stands in `signoff/pending` once the full run has been made.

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
