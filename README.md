# Rigaudon-LTA

Rigaudon-LTA is the double-buffered long-term integrator at the end of one X-engine slice of an FX
radio correlator. Each of its five lanes adds one complex cross-product per cycle into a cell of its
integrating SRAM bank, with in-flight sums forwarded. At every change of the integration tag the block
swaps banks without a stall, and drains the finished bank through one shared normalizer (exact division
by the count, FP32 round to nearest even) as 128-bit records on AXI4-Stream. Registers and counters sit
behind a 32-bit AXI4-Lite port on a divide-by-two register clock made inside the block. It is built on
ASAP7 with OpenROAD-flow-scripts for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![routed layout](runs/layout.png)

The picture is release 1.0's routed layout. It was not redrawn for the ECO.

This is **release 1.1**: release 1.0's routed database with a boundary ECO applied to it, which moves
14 port buffers beside their pins and adds one hold cell, so that the hand-off timing model stays within
its tolerance and every port path has at least 2 ps of hold. `make signoff` from a clean checkout of
commit cfc3295 builds release 1.0 exactly as released, applies the ECO, and gives **SIGNOFF PASS** for
both configurations (release 1.0, and the ECO's `signoff/rigaudon_lta_eco.toml`). Every one of the
project's own checks passes on the ECO's database (runs record "Boundary ECO").
`signoff run signoff/rigaudon_lta_eco.toml --release` at the release commit (message "Release 1.1") gives
SIGNOFF PASS on that run's build. The items
that remain open are listed under Status, each with its figure.

## Targets and results

Figures are from the ECO's sign-off in the run of `make signoff` from a clean checkout of commit
cfc3295, unless the row says otherwise. The release 1.0 column is that of the final sign-off run of
release 1.0 (runs record "Final sign-off run"), which the same run reproduced.

| target | limit | release 1.1 (ECO) | release 1.0 | from |
|---|---|---|---|---|
| setup at SS, 943 ps | slack >= 0 | +29.9 ps | +26.9 ps | sign-off `slack` |
| hold, every corner and mode | slack >= 0 | +2.7 ps (`shift`, FF), +12.9 ps at SS | +0.1 ps (`shift`, SS) | sign-off `slack` |
| hold of every port path, SS and FF, both modes | 2 ps | +2.75 ps (`prod_valid[4]`, `shift`, FF) | +0.10 ps (`scan_in[0]`) | `make eco-check` |
| pin net of every signal port | 3.4 fF | 2.59 fF (`prod_weight[17]`) | 7.95 fF (`csr_araddr[0]`), 14 ports over | `make eco-check` |
| timing model against the block | 2 ps, or 3% pessimistic | every arc within, SS, TT and FF | 22 arcs outside | `make views-check` |
| ECO: cells moved, added; nets rerouted | 14, 1, 34 | 14, 1, 34 | | sign-off `frozen`, `goals` |
| scan shift at 10 ns | slack >= 0 | setup +444.9 ps | +444.9 ps | sign-off `slack` |
| static IR drop | 3% per rail | 2.54% | 2.51% VDD, 2.54% VSS | sign-off `ir`, bumps on a 40 um pitch |
| DRC, LVS, routing | no marker | 0 beyond the stock rules, LVS clean, routing clean | same | sign-off `drc`, `lvs`, `routing` |
| clock-pin slew at TT | 60 ps | 35.3 ps | 35.3 ps | sign-off `clocks` |
| port registers from the mean | 47.2 ps | 44.4 ps at SS | 44.4 ps | sign-off `clocks` |
| products per 1,000 cycles | at least 4,000 | 5,000 | 5,000 | bench `test=workload` |
| records per 1,000 cycles | at least 1,000 | 1,000 | 1,000 | bench `test=workload` |
| coverage | 90% lines and branches | 99.6% lines, 99.4% branches | same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | same | sign-off `mutants` |
| synthesized cells | planned 48,000 | 31,414 at five lanes (corrected plan: about 31,000) | same | sign-off `size`, runs record on lane count |
| die area | at most 14,250 um2 | 14,222 um2 (101.4 x 140.3 um) | same | sign-off `goals` |
| starting utilization | 54% | 54.1% (62.8% routed) | same | `checks/utilization.py` |
| SLVT share | at most 32% of instances | 5.6% | 5.6% | `checks/vt_mix.py` |
| sum written after acceptance | at most 6 cycles | 5 cycles, proved on the lane | same | `formal/lta_lane` |
| RC correlation, M2 to M7 | 10% mean error | -5.0% to +6.2% signed mean on M2 to M6 (M7 under 50 nets) | -4.9% to +6.1% | `checks/rc_correlation.py` |
| stage margins | 25 ps mean optimism | placement +15.4, tree -0.2, global route -4.2 ps against the release stages | +15.8, -0.0, -4.0 ps | `checks/stage_margins.py` |
| block power at TT | estimate | 99.8 mW on the workload, 83.4 mW of it in the banks | 99.8 mW | sign-off `power` |

## Status

Closed: the specification and reference model, the RTL at five lanes (one change since the freeze, the
forward select per field), the lane proof, the testbench with coverage and mutants, synthesis with clock
gating, the floorplan by rule, scan stitched by clock gate, the clock tree, routing, GDS, the boundary ECO,
the hand-off views from the ECO's database, every check of the sign-off command and every own check.

Open, and known weaknesses:

- The ECO's router does not hold its new wires to the corner spacing rules against the wires that it
  keeps. Sign-off's routing check found four released nets too close to the new wires over two
  attempts, and the ECO now reroutes them as well (`eco/freed_nets.txt`). Any change to the ECO's
  placement or routing needs that list found again.
- Hold at FF is +2.7 ps in `shift` and +3.0 ps in `func` on `prod_valid[4]`, inside the block, which the
  ECO left as it was. 3,839 hold buffers remain, most on register-to-register transfers between clock
  gates and at the ports.
- Sign-off counts each bank at its view's own clock-pin power plus the locked 2.5 mW, about 8.3 mW, where
  the specification takes a bank as 2.5 mW. The bank view is typical only, so the power and IR figures are
  estimates. IR passes even so.
- The RC correlation meets its target on the signed mean, but the net-to-net scatter is large (mean
  absolute error 14% to 24% per layer), and the bias of a layer moved by up to 15 points between runs.
- The four-state start-up check runs on the synthesized netlist in place of the RTL, because Icarus stops
  at a member select in `lta_normalizer`.

## Building

Tools needed on the machine: `signoff` (the project's sign-off command; only its SIGNOFF PASS is a
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus
Verilog, SymbiYosys with Z3, KLayout and Python 3 with pytest. The ASAP7 kit is used as installed and
nothing of it is kept in this repository.

| command | what it does |
|---|---|
| `bash tests/run_ci.sh` | the test command run by CI: model tests, unit tests, lane proof, sign-off on the sources (lock, design, bench, mutants, coverage), the flow through placement with its checks, and the early sign-off |
| `make synth`, `make floorplan`, `make place` | flow stages; a stage reruns when the content of its inputs changes |
| `make ci-flow` | the flow through placement with the floorplan and constraint checks |
| `make signoff` | everything from a clean checkout to GDS, the ECO, `signoff run` on both configurations, the own checks, the port check, the views' read-back and the survey (`SIGNOFF_ARGS=--record` renews the ECO's rows of `runs/signoff.csv`) |
| `make eco` | the boundary ECO on release 1.0's routed database, into `build/flow/results/asap7/rigaudon_lta/eco/` |
| `make eco-check`, `make eco-survey` | port hold per mode and corner and pin nets on the ECO's database; the pin-net survey before and after |
| `make views`, `make views-check` | the hand-off views (GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode) from the ECO's database, and their read-back; `VIEW_RESULTS=` takes them from another finished run |

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM simulation model |
| `tests/` | unit tests, CI entry point, test inputs (`tests/cases/`) |
| `formal/` | SBY proof of the lane |
| `model/` | Python reference model and its tests |
| `flow/` | kit set-up, constraints by mode, synthesis, hook scripts, flow checks |
| `eco/` | the boundary ECO: survey, plan, edit, route and finish scripts, and the port check |
| `checks/` | own sign-off scripts for what `signoff` does not measure |
| `signoff/` | sign-off configurations of release 1.0 and of the ECO, their shared part, and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
