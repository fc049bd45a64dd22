# Rigaudon-LTA

Rigaudon-LTA is the double-buffered long-term integrator at the end of one X-engine slice of an FX
radio correlator. Each of its five lanes adds one complex cross-product per cycle into a cell of its
integrating SRAM bank, with in-flight sums forwarded. At every change of the integration tag the block
swaps banks without a stall, and drains the finished bank through one shared normalizer (exact division
by the count, FP32 round to nearest even) as 128-bit records on AXI4-Stream. Registers and counters sit
behind a 32-bit AXI4-Lite port on a divide-by-two register clock made inside the block. It is built on
ASAP7 with OpenROAD-flow-scripts for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![routed layout](runs/layout.png)

This is **release 1.0**. The block is signed off: `make signoff` from a clean checkout of commit f0b2c56
gives **SIGNOFF PASS** (28 checks), every one of the project's own checks passes, and both flow results
(RC correlation and stage margins) are met on that same run (runs record "Final sign-off run").
`signoff run signoff/rigaudon_lta.toml --release` on that build at the release commit gives SIGNOFF PASS.
The items that remain open are listed under Status, each with its figure.

## Targets and results

Figures are from the final sign-off run, `make signoff` from a clean checkout of commit f0b2c56, unless
the row says otherwise.

| target | limit | measured | from |
|---|---|---|---|
| setup at SS, 943 ps | slack >= 0 | +26.9 ps (extracted, 5% OCV) | sign-off `slack` |
| hold, every corner and mode | slack >= 0 | +0.1 ps (shift, SS, `scan_in[0]`), +2.8 ps at FF | sign-off `slack` |
| scan shift at 10 ns | slack >= 0 | setup +444.9 ps | sign-off `slack` |
| static IR drop | 3% per rail | 2.51% VDD, 2.54% VSS | sign-off `ir`, bumps on a 40 um pitch |
| DRC, LVS, routing | no marker | 0 beyond the stock rules, LVS clean, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| clock-pin slew at TT | 60 ps | 35.3 ps | sign-off `clocks` |
| port registers from the mean | 47.2 ps | 44.4 ps at SS | sign-off `clocks` |
| products per 1,000 cycles | at least 4,000 | 5,000 | bench `test=workload` |
| records per 1,000 cycles | at least 1,000 | 1,000 | bench `test=workload` |
| coverage | 90% lines and branches | 99.6% lines, 99.4% branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | sign-off `mutants` |
| synthesized cells | planned 48,000 | 31,414 at five lanes (corrected plan: about 31,000) | sign-off `size`, runs record on lane count |
| die area | at most 14,250 um2 | 14,222 um2 (101.4 x 140.3 um) | sign-off `goals` |
| starting utilization | 54% | 54.1% (62.8% routed) | `checks/utilization.py` |
| SLVT share | at most 32% of instances | 5.6% of 36,714 | `checks/vt_mix.py` |
| sum written after acceptance | at most 6 cycles | 5 cycles, proved on the lane | `formal/lta_lane` |
| RC correlation, M2 to M7 | 10% mean error | -4.9% to +6.1% signed mean on M2 to M6 (M7 under 50 nets) | `checks/rc_correlation.py`, runs record "RC correlation" |
| stage margins | 25 ps mean optimism | placement +15.8, tree -0.0, global route -4.0 ps after margins of 95, 10 and 0 ps | `checks/stage_margins.py`, runs record "Stage margins" |
| block power at TT | estimate | 99.8 mW on the workload, 83.4 mW of it in the banks | sign-off `power` |

## Status

Closed: the specification and reference model, the RTL at five lanes (one change since the freeze, the
forward select per field), the lane proof, the testbench with coverage and mutants, synthesis with clock
gating, the floorplan by rule, scan stitched by clock gate, the clock tree, routing, GDS, the hand-off
views, every check of the sign-off command and every own check.

Open, and known weaknesses:

- Hold at SS is +0.1 ps in `shift` and +0.7 ps in `func`, on `scan_in[0]` into the first flop of chain 0.
  It meets the limit with no margin (runs record "Hold buffers by class").
- 3,838 hold buffers remain, most on register-to-register transfers between clock gates and at the
  ports. The scan-link class is down from 4,642 to 287.
- Sign-off counts each bank at its view's own clock-pin power plus the locked 2.5 mW, about 8.3 mW, where
  the specification takes a bank as 2.5 mW. The bank view is typical only, so the power and IR figures are
  estimates. IR passes even so.
- The RC correlation meets its target on the signed mean, but the net-to-net scatter is large (mean
  absolute error 14% to 24% per layer), and the bias of a layer moved by up to 15 points between runs.
- `make views-check` fails on the final run on 22 arcs of `csr_araddr[6:0]`: the Liberty model's hold
  requirement there is 2.2 to 4.3 ps lower than the block's (tolerance 2 ps), and one setup at FF is 4.0
  ps higher. Their port buffers sit away from the pins (6 to 8 fF of wire), which the model lumps onto the
  driver. The integration notes tell the chip to add 5 ps of hold there (runs record "Hand-off views").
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
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make views`, `make views-check` | the hand-off views (GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode) and their read-back; `VIEW_RESULTS=` takes them from a finished run |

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
