# Rigaudon-LTA

Rigaudon-LTA is the double-buffered long-term integrator at the end of one X-engine slice of an FX
radio correlator. Each lane adds one complex cross-product per cycle into a cell of its integrating SRAM
bank, with in-flight sums forwarded. At every change of the integration tag the block swaps banks without
a stall, and drains the finished bank through one shared normalizer (exact division by the count, FP32
round to nearest even) as 128-bit records on AXI4-Stream. Registers and counters sit behind a 32-bit
AXI4-Lite port on a divide-by-two register clock made inside the block. It is built on ASAP7 with
OpenROAD-flow-scripts for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, in two products from one RTL:
`rigaudon_lta` at five lanes and ten banks, and the four-lane derivative `rigaudon_lta_l4` with eight
banks, the lane count that the requirements plan.

<img src="runs/layout_l4.png" alt="routed layout of rigaudon_lta_l4" width="45%"> <img src="runs/layout.png" alt="routed layout of rigaudon_lta" width="45%">

The pictures are the routed layouts of the derivative (left, 95.1 x 131.5 um, run `l4_held`) and of the
five-lane block (right, 101.1 x 140.0 um, run `r12_vt`), with the M8 and M9 mesh hidden.

The block is delivered as four layouts from one RTL:

| product | flow | layout |
|---|---|---|
| `rigaudon_lta`, five lanes | release 1.2's flow (`flow/r12`), whose final stage moves cells with setup to spare from LVT to RVT | `r12_vt` |
| `rigaudon_lta_l4`, four lanes | release 1.3's flow (`flow/l4`) | `l4_held` |
| `rigaudon_lta_l4` revision A0 | release 1.3's flow with 58 groups of spare cells (870 spare gates and flops, `flow/l4a0`) | `l4a0_held` |
| `rigaudon_lta_l4` revision A1 | A0's routed layout with one change in metal alone: a record whose count is 0 carries the quiet NaN `0x7FC00000` in its real and imaginary fields (`eco/a1`) | `l4a1_held` |

Each lane takes its enable with the slot into its input and skid registers, so the two slots that a
short integration holds are judged by the lane enables in force at their acceptance (specification,
"Lane pipeline"; interface note, "Short integrations"). The bench run `held_lane_enable` covers it. Every
product was laid out again from this RTL (runs record "Held slots and lane enables"): the flows from
sources 0938c4c in one working build, side by side on 6, 4 and 4 threads, then `make signoff-r12`,
`make signoff-l4`, `make signoff-l4a0` and `make signoff-l4a1` with `SIGNOFF_ARGS=--record`. The
floorplan rule made each die a little smaller, so the power-feed tables were made again from the new
layouts, and `signoff run` was repeated on the five-lane block, the derivative and A0 (A1's ran after).
The five-lane block's final stage then ran again on that routed database with the threshold step, which
moves 21,222 signal cells from LVT to RVT where setup and slew allow, and changes no wire (runs record
"Threshold recovery on the routed database", run `r12_vt`, signed off by `make signoff-r12`). `make
signoff` in a fresh clone of fb56f8f rebuilt all four layouts byte for byte in 2 hours 42 minutes, and
each `signoff run` gave SIGNOFF PASS (runs record "make signoff from a clean checkout"). There is no
release commit for them.

- `signoff/rigaudon_lta_l4.toml`: **SIGNOFF PASS**, 28 checks, goals 6 of 6, no ECO edit.
- `signoff/rigaudon_lta_l4_a0.toml`: **SIGNOFF PASS**, 28 checks, goals 5 of 5, no ECO edit, 870 spare gates and flops.
- `signoff/rigaudon_lta_l4_a1.toml`: **SIGNOFF PASS**, 30 checks, goals 5 of 5: `frozen` 13 of 13 (no cell added, removed, resized or moved, and the base layers, V5 and M6 to M9 as A0's), `equiv` 6 of 6 against the patched RTL, and A0's record output planted in the patched copy fails the bench.
- `signoff/rigaudon_lta_r12.toml`: **SIGNOFF PASS**, 28 checks, goals 9 of 9.

Every limit of the requirements is met on all four layouts, but for the RC correlation of A1, which the
own check can't measure there (pending). On the five-lane layout two of release 1.2's recovery goals that
sign-off does not judge are missed, the hold buffers and the gated transfers, and they stand in
`signoff/pending`. See Status.

## Targets and results

The figures are from the runs above, from sign-off unless named (runs records "Held slots and lane
enables" and "Threshold recovery on the routed database").

| target | limit | `rigaudon_lta_l4` (`l4_held`) | `rigaudon_lta` (`r12_vt`) | from |
|---|---|---|---|---|
| setup at SS, 943 ps | slack >= 0; goal +21.9 ps | +34.7 ps | +31.9 ps | sign-off `slack`, `goals` |
| hold, every corner and mode | slack >= 0 | +4.9 ps (FF), +5.4 ps at SS | +8.1 ps (FF), +27.6 ps at SS | sign-off `slack` |
| hold of every port path, SS and FF, both modes, no ECO | 2 ps | +5.44 ps (`scan_in[0]`, `shift`, SS), no ECO edit | +14.67 ps (`prod_im[5]`, `shift`, FF) | `make l4-check`, `make r12-check` |
| pin net of every signal port | 3.4 fF | 2.19 fF (`csr_rdata[28]`) | 2.19 fF (`csr_awaddr[6]`) | `make l4-check`, `make r12-check` |
| hold buffers | 1.2: goal 1,919 and 140 um2 | 2,049, 149.5 um2 (no goal) | **2,355, 171.7 um2** | `flow/reports/hold_buffer_classes.tcl`, `checks/hold_buffers.py` |
| cell area | 1.2: goal below 5,408.5 um2 | 4,904.6 um2 | 5,311.1 um2 | sign-off `goals` |
| block power at TT | estimate | 79.7 mW, 66.7 mW of it in the banks | 98.78 mW, 83.44 mW in the banks | sign-off `power` |
| logic power at TT (less the banks) | 1.2: goal 15.59 mW | 12.96 mW | 15.338 mW | sign-off `power` |
| sign-off power at TT | 1.2: goal 99.03 mW | 79.7 mW | 98.78 mW | sign-off `goals` |
| leakage at TT | 1.2: goal below 1.356 mW | 1.078 mW | 1.315 mW | sign-off `power` |
| SLVT share | 32% of instances; 1.2: goal 5.6% | 0.15% | 0.20% (and 21,222 RVT cells, 61%) | `checks/vt_mix.py` |
| gated transfers of 1.1's hold buffers over 5 ps at FF | 1.2: goal none | not measured | **256 of 1,248** | `flow/r12/scripts/gate_skew.tcl` |
| timing model against the block | 2 ps, or 3% pessimistic | every arc within at SS, TT and FF (worst hold -0.81 ps, `csr_awaddr[5]`) | every arc within (worst hold -0.92 ps, `csr_bready`) | `make l4-views-check`, `make views-check` |
| scan shift at 10 ns | slack >= 0 | setup +431.2 ps | +423.5 ps | sign-off `slack` |
| static IR drop, each bank 2.5 mW | 3% per rail | 2.07% VDD, 1.89% VSS | 2.56% VDD, 2.54% VSS | sign-off `ir`, bumps on a 40 um pitch |
| DRC, LVS, routing | no marker | 0 beyond the stock rules, LVS clean, routing clean | same | sign-off `drc`, `lvs`, `routing` |
| clock-pin slew at TT | 60 ps | 35.4 ps | 34.3 ps | sign-off `clocks` |
| port registers from the mean | 47.2 ps; goal 40 ps | 21.0 ps at SS (`rec_tdata[36]`, `func`) | 32.2 ps at SS (`input_addr[0]` of lane 3, `func`) | sign-off `clocks` |
| products per 1,000 cycles | at least 4,000 | 4,000 | 5,000 | bench `test=workload` |
| records per 1,000 cycles | at least 1,000 | 1,000 | 1,000 | bench `test=workload` |
| coverage | 90% lines and branches | 99.6% lines, 99.4% branches | same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | same | sign-off `mutants` |
| die area | 1.3: goal at most 12,516 um2; 1.2: at most 14,250 um2 | 12,499 um2 (95.06 x 131.48 um) | 14,160 um2 (101.14 x 140.00 um) | sign-off `goals` |
| starting utilization | 54% | 54.2% (62.5% routed) | 54.1% (62.3% routed) | `checks/utilization.py` |
| RC correlation, M2 to M7 | 10% mean error | -5.9% to +3.9% signed mean on M2 to M6 (M7 under 50 nets) | -9.6% to +5.6% signed mean on M2 to M6 | `checks/rc_correlation.py` |
| stage margins | 25 ps mean optimism | placement +14.8, tree +6.8, global route -40.5 ps | placement +18.8, tree +16.3, global route -43.1 ps | `checks/stage_margins.py` |
| sum written after acceptance | at most 6 cycles | 5 cycles, proved on the lane | same | `formal/lta_lane` |

Revisions A0 and A1 beside the derivative with no spares, from sign-off unless named:

| target | limit | derivative (`l4_held`) | A0 (`l4a0_held`) | A1 (`l4a1_held`) |
|---|---|---|---|---|
| setup in `func` at SS | goal +21.9 ps | +34.7 ps | +37.5 ps | +37.5 ps |
| hold at FF | slack >= 0 | +4.9 ps | +5.5 ps | +5.5 ps |
| port hold, no ECO edit | 2 ps | +5.44 ps | +7.21 ps | +7.52 ps |
| port registers from the mean, func SS | goal 40 ps | 21.0 ps | 21.9 ps | 21.8 ps |
| cell area | none | 4,904.6 um2 | 5,033.5 um2 | 5,033.5 um2 |
| power at TT | estimate | 79.69 mW | 80.20 mW | 80.20 mW |
| leakage at TT | none | 1.078 mW | 1.079 mW | 1.079 mW |
| hold buffers | none | 2,049 | 2,011 | 2,011 |
| static IR drop, VDD and VSS | 3% per rail | 2.07% VDD, 1.89% VSS | 2.08% VDD, 1.90% VSS | 2.08% VDD, 1.90% VSS |
| spare gates and flops | specification: 870 | none | 870 | 870, 34 of them used, in 8 groups |
| own checks (`checks/run_all.sh`) | 9 of 9 | 9 of 9 | 9 of 9 | 8 of 9: `rc_correlation` can't run (pending) |
| masks that differ from A0 | M1 to M5, V1 to V4 | | | wires of 61 nets on M2 to M5 with their vias; `frozen`: none on V5 and above |

## Status

Closed: the specification and reference model, the RTL at five lanes with the four-lane wrapper and the
lane enable taken with the slot, the lane proof, the testbench with coverage and mutants at four and five
lanes, synthesis with clock gating, the floorplan by rule at both lane counts, scan stitched by clock
gate, the clock tree, routing, GDS, every limit of the requirements on all four layouts (A1's RC correlation
aside), the derivative's
goals with no ECO edit on the derivative and on A0, release 1.2's power and leakage goals on the
five-lane block after the threshold step on its routed database, port hold of every port path and the
pin-net bound on every layout, and the hand-off views.

Open, and known weaknesses:

- Hold buffers on the five-lane block (pending): 2,355 and 171.7 um2 against release 1.2's goal of 1,919
  and 140 um2. 795 sit on port paths, most on the 206 product inputs, which need about 20 ps each at FF
  under the SDC's 8 ps hold uncertainty. Release 1.2's own layout carried 2,071 after four attempts.
  The derivative has no hold-buffer goal and carries 2,049 (149.5 um2).
- Gated transfers on the five-lane block (pending): 256 of the 1,248 transfers that carried release
  1.1's functional hold buffers and are still found see more than 5 ps of capture-late skew at FF,
  against the goal of none (release 1.2: 188 of 1,249). One register of the list is named differently in
  the new netlist and was not timed. The derivative was not measured.
- Port-hold reference on the five-lane block: release 1.2's port-hold step reads the SDC before its
  parasitic estimate, so that it times port paths against a reference register that stood about 6 ps
  later at FF than sign-off's on the derivative. The five-lane flow keeps that order and meets the 2 ps
  floor at sign-off (+14.67 ps). The flow's stage sessions read the SDC the same way for their setup
  repair; sign-off's port setup passes on every product, and this was not measured further.
- The five-lane block's threshold step watches each moved cell's outputs, its drivers and its output
  net's slew, but not the clock arrival that a moved register's lighter clock pin shifts: that moved the
  worst setup by 0.54 ps on `r12_vt`, within the step's 1 ps allowance. Its figures rest on one run.
  The netlist now holds RVT cells, so every reader of it (the chip's timing included) loads the kit's
  RVT libraries as well as LVT and SLVT.
- The bench's scoreboard counts a held slot's field errors at its acceptance, while the interface note
  gives their event edge at the release. A `FIELD_ERRORS` read inside a hold is checked by the run
  `held_lane_enable` alone.
- The derivative's post-route ECO stage found nothing to mend on `l4_held` and `l4a0_held` and took the
  flow's layouts over unchanged. Its edit path ran through its make recipe once, in release 1.3's
  earlier build (one hold cell, one conflict round, no conflict).
- The derivative's static IR drop rests on its doubled M7, M8 and M9 straps; with the bump array centred
  on its die it takes two bump columns per rail. A different bump alignment on the chip needs the feed
  table made again (`feed_points.py --shift`) and the `ir` check run again.
- Power and IR are estimates: sign-off counts each bank at about 8.3 mW (its view plus the locked 2.5 mW)
  where the specification takes 2.5 mW, and the bank view is typical only.
- The RC correlation's net-to-net scatter stays large.
- The four-state start-up check runs on the synthesized netlist in place of the RTL, because Icarus stops
  at a member select in `lta_normalizer`.
- Own checks on A1 give 8 of 9 (pending `l4a1_rc_correlation`): the RC correlation stops with EST-0005,
  because A1's rerouted nets carry no global-route guides. The route script copies their wires from its
  scratch session but not the guides. A0 passes the check.
- A1 uses 34 of A0's 870 spare gates and flops, in 8 of its 58 groups, at most 22.4 um from the register that each serves. The flag reaches its 18 gates through two copies made of spare inverters, because one net with 18 loads came within 3 ps of the slew limit at SS on release 1.3's placement.
- `make signoff` exits with status 2 on these layouts, from the two pending items that its steps check
  (the five-lane block's hold-buffer goal in `make r12-check`, A1's RC correlation among its own checks);
  every `signoff run` in it passes.

## Earlier releases

Releases 1.0 to 1.3 were laid out from the lane before 4377bc1, which judged the two slots held by a short
integration by the lane enables at their release (runs record "Held slots and lane enables"). Their
layouts are superseded by the products above. Each release commit holds the sources and flow that built
it: release 1.1 at 5fdd0c7, release 1.2 at 0851b16 and release 1.3 at 13ac3d2.
Two parts of the tree that only the earlier releases need are kept outside the build and CI, and they
run at 1772475:

- the boundary ECO of release 1.1 on release 1.0's routed database (`make eco`, `make eco-check`,
  `make eco-survey` and `make signoff-1.1`, with `eco/survey.py`, `eco/port_check.py`,
  `eco/freed_nets.txt` and `signoff/rigaudon_lta_eco.toml`);
- the release-input check (`python3 tests/release_inputs.py` with `tests/release_inputs.txt`), which
  holds the files that the builds of releases 1.1, 1.2 and 1.3 read to their released content.

## Building

Tools needed on the machine: `signoff` (the project's sign-off command; only its SIGNOFF PASS is a
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus
Verilog, SymbiYosys with Z3, KLayout and Python 3 with pytest. The ASAP7 kit is used as installed and
nothing of it is kept in this repository.

| command | what it does |
|---|---|
| `bash tests/run_ci.sh` | the test command run by CI: model tests, unit tests, lane proof, sign-off on the sources (lock, design, bench, mutants, coverage) of both products, A1's patched copy with its model tests and lock, design and bench, the validation of every sign-off configuration of the current products, and the flows of the five-lane block, the derivative and A0 through placement, side by side, with their checks and early sign-off |
| `make signoff` | every product from a clean checkout: the five-lane block by release 1.2's flow (6 threads), the derivative (4 threads) and its revision A0 (4 threads) side by side, then A1's metal-only stage on A0's layout; flow to GDS, the ECO stages, `signoff run` on each configuration, the target checks, the own checks, the views' read-back, the layout pictures and the surveys (`SIGNOFF_ARGS=--record` renews their rows of `runs/signoff.csv`; logs in `build/signoff_r12.log`, `build/signoff_l4.log` and `build/signoff_l4a.log`) |
| `make signoff-l4a0`, `make signoff-l4a1` | one revision of the derivative, built and signed off as above |
| `make l4a0-synth` ... `make l4a0-final`, `make l4a0-eco` | revision A0's flow stages, with the spare step after global placement, and its post-route hold ECO |
| `make l4a0-placed-image` | A0's placed layout with the spares marked, `runs/placed_l4a0.png` |
| `make l4a1` | revision A1's stage on A0's final database: the edit of `eco/a1/edit.txt` on free spares, the route of the touched nets on M2 to M5 with every other wire held, the final report and GDS, and the comparison with A0 |
| `make l4a1-source`, `make l4a1ref-synth` | A1's patched RTL, model and testbench copies under `build/l4a1/source`, and the patched RTL's whole synthesis, A1's equivalence reference |
| `make l4a1-route-stop-test` | A1's route script given a net with M6 wires, which it must refuse |
| `make l4a1-lef-check` | A1's LEF against A0's |
| `make signoff-r12`, `make signoff-l4` | one product, built and signed off as above |
| `make l4-synth` ... `make l4-final`, `make l4-eco` | the derivative's flow stages and its post-route hold ECO; a stage reruns when the content of its inputs changes |
| `make r12-synth` ... `make r12-final` | release 1.2's flow stages |
| `make synth` ... `make final` | release 1.0's flow stages, kept for the lane-count synthesis (`make cell-counts`); their layout is not signed off |
| `make l4-ci-flow`, `make l4a0-ci-flow`, `make r12-ci-flow`, `make ci-flow` | a product's flow through placement with the floorplan and constraint checks |
| `make l4-check`, `make r12-check` | port hold per mode and corner, pin nets, hold buffers and SLVT share on a product's database |
| `make l4-checks`, `make l4a0-checks`, `make l4a1-checks`, `make checks` | the own checks on a product's layout (`checks/run_all.sh`); the run guard holds every database to the product's spare count (`--spares`, 870 for A0 and A1); the five-lane block's checks load RVT too (`--vt`) |
| `make l4-views`, `make l4-views-check`, `make views`, `make views-check` | the hand-off views (GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode) of the derivative (`build/views_l4/`) or of the five-lane block (`build/views/`), and their read-back |
| `make l4-survey`, `make survey` | power, clock arrival, setup slack and hold-gap survey of a routed database |
| `make l4-image`, `make r12-image` | the layout pictures `runs/layout_l4.png` and `runs/layout.png` |

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rigaudon_lta_l4.sv` is the derivative's top |
| `designs/` | the derivative's design JSON (release 1.2's is `design.json`) |
| `tb/` | top-level testbench, which takes its top and lane count from bench defines, and the SRAM simulation model |
| `tests/` | unit tests, CI entry point, test inputs (`tests/cases/`), and the release-input check, which is outside CI (see Earlier releases) |
| `formal/` | SBY proof of the lane |
| `model/` | Python reference model and its tests |
| `flow/` | kit set-up, constraints by mode, synthesis, hook scripts, flow checks; `flow/product.mk` gives each product its stages; `flow/r12/` is release 1.2's configuration, hooks and margins; `flow/l4/` is the derivative's configuration, grid, per-layer RC, margins and the steps after the flow that its revisions share; `flow/l4a0/` is revision A0's configuration, spare step and margins; `flow/l4a1/` is A1's reference synthesis and sign-off steps |
| `survey/` | the power and area survey of a routed database |
| `eco/` | port timing and pin-net scripts, and the plan, edit, route and finish scripts that the derivative's post-route ECO stage runs; `survey.py`, `port_check.py` and `freed_nets.txt` belong to release 1.1's boundary ECO, outside the build (see Earlier releases); `eco/a1/` is revision A1's change: RTL, model and testbench patches, the edit list, and its edit, route and finish scripts |
| `checks/` | own sign-off scripts for what `signoff` does not measure, per product |
| `signoff/` | sign-off configurations of the five-lane block (`rigaudon_lta_r12.toml`), the derivative and its revisions A0 and A1, their design files, the locked limits and the pending list; `rigaudon_lta.toml` and `rigaudon_lta_eco.toml` are those of releases 1.0 and 1.1, outside the build |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures |
