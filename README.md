# Rigaudon-LTA

Rigaudon-LTA is the double-buffered long-term integrator at the end of one X-engine slice of an FX
radio correlator. Each of its five lanes adds one complex cross-product per cycle into a cell of its
integrating SRAM bank, with in-flight sums forwarded. At every change of the integration tag the block
swaps banks without a stall, and drains the finished bank through one shared normalizer (exact division
by the count, FP32 round to nearest even) as 128-bit records on AXI4-Stream. Registers and counters sit
behind a 32-bit AXI4-Lite port on a divide-by-two register clock made inside the block. It is built on
ASAP7 with OpenROAD-flow-scripts for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![routed layout](runs/layout.png)

The picture is release 1.2's routed layout, with the M8 and M9 mesh hidden.

This is **release 1.2**: the release 1.1 RTL built again by its own flow (`flow/r12`), which groups the
clock gates in the tree and drops its dummy loads, recovers power in the tree and global-route stages
ahead of the last repair, repairs hold once at global route, repairs port and clock-crossing hold one
corner per session, and places and holds the port buffers beside their pins. `make signoff` from a clean
checkout of commit cdeaff5 builds it and gives **SIGNOFF PASS** for `signoff/rigaudon_lta_r12.toml` (name
`rigaudon_lta-r12`, 28 checks, its goals 9 of 9); the own checks give 9 of 9. Two of the project's own
targets are missed and stand in `signoff/pending` (hold buffers, and the gated transfers with more than
5 ps of skew), so release 1.2 is **not signed off** on them. See Status. `signoff run
signoff/rigaudon_lta_r12.toml --release` at the release commit (0851b16, message "Release 1.2") gives
SIGNOFF PASS (29 checks, record 18 of 18) on that run's build. Release 1.2 was first released at efccaae from a build that missed two more targets
(pin nets and the tree's stage margin); the tag `release-1.2` now names the rebuilt release. Release 1.1
stays buildable with `make signoff-1.1`, which passed again in a clean checkout of 106b54e, and CI fails if
any of its inputs differs from its release.

## Targets and results

Release 1.2 figures are from the run of `make signoff` from a clean checkout of cdeaff5 (runs record
"Power and area recovery"), release 1.1 figures from the ECO's sign-off in the clean run of cfc3295 (runs
record "Boundary ECO").

| target | limit | release 1.2 | release 1.1 | from |
|---|---|---|---|---|
| setup at SS, 943 ps | slack >= 0; goal +21.9 ps | +38.0 ps | +29.9 ps | sign-off `slack`, `goals` |
| hold, every corner and mode | slack >= 0 | +7.0 ps (FF), +16.5 ps at SS | +2.7 ps (`shift`, FF) | sign-off `slack` |
| hold of every port path, SS and FF, both modes | 2 ps | +8.39 ps (`prod_weight[5]`, `shift`, FF) | +2.75 ps | `make r12-check`, `make eco-check` |
| pin net of every signal port | 3.4 fF | 2.26 fF (`csr_wdata[27]`) | 2.59 fF | `make r12-check`, `make eco-check` |
| hold buffers | goal 1,919 and 140 um2 | **2,071, 150.9 um2** | 3,838, 279.8 um2 | `checks/hold_buffers.py` |
| cell area | goal below 5,408.5 um2 | 5,313.3 um2 | 5,408.5 um2 | sign-off `goals` |
| logic power at TT (less the banks) | goal 15.59 mW | 15.55 mW (-5.3%) | 16.41 mW | sign-off `goals` |
| block power at TT | goal 99.03 mW; estimate | 98.98 mW, 83.4 mW of it in the banks | 99.85 mW | sign-off `power`, `goals` |
| leakage at TT | goal below 1.356 mW | 1.339 mW | 1.356 mW | sign-off `goals` |
| SLVT share | goal 5.6% of instances | 0.16% | 5.6% | `checks/vt_mix.py` |
| gated transfers of 1.1's hold buffers over 5 ps at FF | goal none | **188 of 1,249** | 716 | `flow/r12/scripts/gate_skew.tcl` |
| timing model against the block | 2 ps, or 3% pessimistic | every arc within at SS, TT and FF (worst hold -0.85 ps) | every arc within | `make views-check` |
| scan shift at 10 ns | slack >= 0 | setup +437.5 ps | +444.9 ps | sign-off `slack` |
| static IR drop | 3% per rail | 2.53% | 2.54% | sign-off `ir`, bumps on a 40 um pitch |
| DRC, LVS, routing | no marker | 0 beyond the stock rules, LVS clean, routing clean | same | sign-off `drc`, `lvs`, `routing` |
| clock-pin slew at TT | 60 ps | 35.9 ps | 35.3 ps | sign-off `clocks` |
| port registers from the mean | 47.2 ps; goal 40 ps | 34.6 ps at SS | 44.4 ps | sign-off `clocks` |
| products per 1,000 cycles | at least 4,000 | 5,000 | 5,000 | bench `test=workload` |
| records per 1,000 cycles | at least 1,000 | 1,000 | 1,000 | bench `test=workload` |
| coverage | 90% lines and branches | 99.6% lines, 99.4% branches | same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | same | sign-off `mutants` |
| die area | at most 14,250 um2 | 14,222 um2 (101.4 x 140.3 um) | same | sign-off `goals` |
| starting utilization | 54% | 54.1% (62.1% routed) | 54.1% (62.8% routed) | `checks/utilization.py` |
| RC correlation, M2 to M7 | 10% mean error | -2.2% to +2.7% signed mean on M2 to M6 (M7 under 50 nets) | -5.0% to +6.2% | `checks/rc_correlation.py` |
| stage margins | 25 ps mean optimism | placement +5.5, tree +11.2, global route -39.5 ps | +15.4, -0.2, -4.2 ps | `checks/stage_margins.py` |
| sum written after acceptance | at most 6 cycles | 5 cycles, proved on the lane | same | `formal/lta_lane` |

## Status

Closed: the specification and reference model, the RTL at five lanes (one change since the freeze, the
forward select per field), the lane proof, the testbench with coverage and mutants, synthesis with clock
gating, the floorplan by rule, scan stitched by clock gate, the clock tree, routing, GDS, every check of
the sign-off command on release 1.2, the survey of release 1.1, the power and area goals of release 1.2
(cell area, logic and block power, leakage, SLVT share, setup), port hold of every port path, the pin-net
bound with no ECO, the stage margins with recovery in two stages, the own checks 9 of 9, and the hand-off
views from release 1.2's database.

Open, and known weaknesses:

- Hold buffers (pending): 2,071 and 150.9 um2 against the goal of 1,919 and 140 um2, after four attempts
  (tree settings and a 9 ps margin, port and crossing hold one corner per session, gate cloning and branch
  delays, hold repaired at global route only). About 480 sit on the 206 product inputs, which need about
  20 ps each at FF under the SDC's 8 ps hold uncertainty, and much of the functional remainder is
  launched by the `csr_clk` branch or the product input gate, which the plan leaves out of balancing.
- Gated transfers (pending): 188 of the 1,249 transfers that carried release 1.1's functional hold
  buffers still see more than 5 ps of capture-late skew at FF, against the goal of none; 120 are launched
  by the `csr_clk` branch and 38 by the product input gate.
- The power goal is met by 0.04 mW (15.55 against 15.59 mW of logic power). Power and IR are estimates:
  sign-off counts each bank at about 8.3 mW (its view plus the locked 2.5 mW) where the specification
  takes 2.5 mW, and the bank view is typical only.
- The stage margins measured on release 1.2 (placement 100.5, tree 21.2, global route 0.5 ps before the
  margins) are recorded, not applied to `flow/r12/stage_margins.toml`.
- The clock-gate study's cloning and branch-delay scripts were not kept in the repository; only their
  figures are in the runs record.
- The RC correlation's net-to-net scatter stays large (mean absolute error 14% to 24% per layer on
  release 1.1).
- The four-state start-up check runs on the synthesized netlist in place of the RTL, because Icarus stops
  at a member select in `lta_normalizer`.

## Building

Tools needed on the machine: `signoff` (the project's sign-off command; only its SIGNOFF PASS is a
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus
Verilog, SymbiYosys with Z3, KLayout and Python 3 with pytest. The ASAP7 kit is used as installed and
nothing of it is kept in this repository.

| command | what it does |
|---|---|
| `bash tests/run_ci.sh` | the test command run by CI: release 1.1's inputs against their release, model tests, unit tests, lane proof, sign-off on the sources (lock, design, bench, mutants, coverage), release 1.2's flow through placement with its checks, and the early sign-off |
| `make r12-synth` ... `make r12-final` | release 1.2's flow stages; a stage reruns when the content of its inputs changes |
| `make synth` ... `make final` | release 1.0's flow stages, the base of release 1.1 |
| `make r12-ci-flow`, `make ci-flow` | release 1.2's and release 1.0's flow through placement with the floorplan and constraint checks |
| `make signoff` | release 1.2 from a clean checkout to GDS, `signoff run` on its configuration, `make r12-check`, the own checks, the views' read-back, the layout picture and the survey (`SIGNOFF_ARGS=--record` renews its rows of `runs/signoff.csv`) |
| `make signoff-1.1` | release 1.0 and its boundary ECO as released, with the ECO's sign-off, port check, own checks, views and survey |
| `make r12-check` | port hold per mode and corner, pin nets, hold buffers and SLVT share on release 1.2's database |
| `make survey` | power, clock arrival, setup slack and hold-gap survey of a routed database (`SURVEY_ODB=` and the other `SURVEY_` variables) |
| `make eco` | the boundary ECO on release 1.0's routed database, into `build/flow/results/asap7/rigaudon_lta/eco/` |
| `make eco-check`, `make eco-survey` | port hold per mode and corner and pin nets on the ECO's database; the pin-net survey before and after |
| `make views`, `make views-check` | the hand-off views (GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode) from release 1.2's database, and their read-back; `VIEW_RESULTS=` takes them from another finished run |

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM simulation model |
| `tests/` | unit tests, CI entry point, test inputs (`tests/cases/`) |
| `formal/` | SBY proof of the lane |
| `model/` | Python reference model and its tests |
| `flow/` | kit set-up, constraints by mode, synthesis, hook scripts, flow checks; `flow/r12/` is release 1.2's configuration, hooks and margins |
| `survey/` | the power and area survey of a routed database |
| `eco/` | the boundary ECO: survey, plan, edit, route and finish scripts, and the port check |
| `checks/` | own sign-off scripts for what `signoff` does not measure |
| `signoff/` | sign-off configurations of releases 1.0, 1.1 (the ECO) and 1.2, their shared part, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |
