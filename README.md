# Rigaudon-LTA

Rigaudon-LTA is the double-buffered long-term integrator at the end of one X-engine slice of an FX
radio correlator. Each of its five lanes adds one complex cross-product per cycle into a cell of its
integrating SRAM bank, with in-flight sums forwarded. At every change of the integration tag the block
swaps banks without a stall, and drains the finished bank through one shared normalizer (exact division
by the count, FP32 round to nearest even) as 128-bit records on AXI4-Stream. Registers and counters sit
behind a 32-bit AXI4-Lite port on a divide-by-two register clock made inside the block. It is built on
ASAP7 with OpenROAD-flow-scripts for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![routed layout](runs/layout.png)

The design is **not signed off**. The recorded sign-off run on the routed block gives **SIGNOFF PASS**
(runs record "Recorded sign-off run"), but one of the project's own checks, the RC correlation, misses
its target and stands in `signoff/pending`.

## Targets and results

Figures are from the recorded sign-off run and the own checks on the same layout (sources of commit
5c529ec, runs records "Recorded sign-off run" and "Own checks on the recorded layout") unless the row
says otherwise.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 943 ps | slack >= 0 | +42.8 ps (extracted, 5% OCV) | sign-off `slack` |
| hold at FF | slack >= 0 | +2.8 ps | sign-off `slack` |
| scan shift at 10 ns | slack >= 0 | setup +451.0 ps, hold +2.8 ps | sign-off `slack` |
| static IR drop | 3% per rail | 2.63% VDD, 2.54% VSS | sign-off `ir`, bumps on a 40 um pitch |
| DRC, LVS, routing | no marker | 0 beyond the stock rules, LVS clean, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| clock-pin slew at TT | 60 ps | 34.1 ps | sign-off `clocks` |
| port registers from the mean | 47.2 ps | 32.3 ps | sign-off `clocks` |
| products per 1,000 cycles | at least 4,000 | 5,000 | bench `test=workload` |
| records per 1,000 cycles | at least 1,000 | 1,000 | bench `test=workload` |
| coverage | 90% lines and branches | 99.6% lines, 99.4% branches | sign-off `coverage` (commit a168b0a) |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | sign-off `mutants` |
| synthesized cells | planned 48,000 | 31,274 at five lanes (26,661 at three, 28,964 at four) | sign-off `size`, runs record on lane count |
| starting utilization | 54% | 54.2% (64.4% routed) | placement record, sign-off `placement` |
| outline | 1.4 times taller than wide | core 97.2 x 135.8 um | sign-off `placement` |
| SLVT share | at most 32% of instances | 5.0% of 39,295 | `checks/vt_mix.py` |
| sum written after acceptance | at most 6 cycles | 5 cycles, proved on the lane | `formal/lta_lane` |
| RC correlation, M2 to M7 | 10% mean error | **12.6% to 26.3% mean absolute error (open)**; 13.0% to 22.8% with fitted values on the first routed block | `checks/rc_correlation.py` |
| stage margins | 25 ps mean optimism | placement -6.0, tree +1.6, global route -8.0 ps after margins of 80, 10 and 0 ps | `checks/stage_margins.py` |

## Status

The RTL is frozen at commit 08dd0c0. A later RTL change needs a reason from a sign-off report, a review
finding or a failing test.

Closed: the specification and reference model, the full RTL at five lanes, the lane proof, the
testbench with coverage and mutants, synthesis with clock gating, the floorplan by rule, scan, clock
tree, routing, GDS, the hand-off views (`make views`), and every check of the sign-off command.

Open:

- RC correlation: one R and C per layer cannot follow the net-to-net scatter between the global-route
  estimate and the extracted wire (two attempts, see `flow/rc/README.rst`). The fitted values are not yet
  used by the flow.
- Sign-off counts each bank at its view's own clock-pin power plus the locked 2.5 mW, about 8.3 mW, where
  the requirements take a bank as 2.5 mW. The IR drop passes even so, with 2.6 mV of margin on VDD.
- Stage margins were derived from the first routed block; the recorded layout is the only other run
  that has judged them.
- Thin hold margin at FF (+2.8 ps) and about 6,400 hold buffers, most on scan links between flops on
  different gated branches.
- One surviving control mutant, an extra read of an idle bank whose data no output uses (argued in the
  design review).
- The four-state start-up check runs on the synthesized netlist in place of the RTL, because Icarus stops at
  a member select in `lta_normalizer`.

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
| `make views`, `make views-check` | the hand-off views (LEF, netlists, SPEF, SDC, Liberty per corner) and their read-back |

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
