Rigaudon-LTA specification
==========================

Rigaudon-LTA integrates the cross-products of one X-engine slice. Each of ``NUM_LANES`` lanes adds one
product per cycle into a 64-bit cell of its integrating SRAM bank, and at every integration boundary the
block swaps banks and drains the finished bank through one shared normalizer onto an AXI4-Stream port.
It is built on ASAP7 with OpenROAD-flow-scripts for 943 ps at SS, 0.63 V, 100 C. What is seen at the
ports and registers is defined in the Rigaudon-LTA interface note. This note gives the implementation
plan that meets it.

The design is one flat level, ``rigaudon_lta``. We harden no partition, because a flat run of this size
fits the machine and a hierarchy would add budgets, abstracts and a share of the IR-drop limit for no
gain.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - module
     - count
     - job
   * - ``lta_lane``
     - L
     - input and skid registers, lane check, bank select, read, accumulate and write pipeline with
       forwarding, bank port muxes, drain register
   * - ``lta_bank_ram``
     - 2L
     - wrapper of one ``fakeregfile_128x64`` (1R1W, 128 words of 64 bits)
   * - ``lta_control``
     - 1
     - slot and tag tracking, swap, start-up sweep, overrun and short-integration holds, ``prod_ready``
   * - ``lta_drain``
     - 1
     - drain and clear sequencer, lane drain mux, record FIFO and its credits
   * - ``lta_normalizer``
     - 1
     - two exact dividers, FP32 rounding, record packing
   * - ``lta_record_out``
     - 1
     - two-entry AXI4-Stream skid slice at the east edge
   * - ``lta_csr``
     - 1
     - AXI4-Lite slave, control and status registers, counter read mux
   * - ``lta_counters``
     - 1
     - event counters on ``clk``, beside their sources
   * - ``lta_clock_divider``
     - 1
     - phase flop and clock gate that make ``csr_clk``
   * - ``lta_reset_sync``
     - 2
     - two-stage reset synchronizer
   * - ``lta_clock_gate``
     - many
     - wrapper of the ASAP7 ICG cell

A bank word holds the real sum in bits 63:40, the imaginary sum in 39:16 and the count in 15:0. Only
control state has a reset (valid bits, state, parity, bank select, counters, registers). The wide data
registers (product, skid, read, accumulate, write, history, drain, normalizer and record data) have none,
so that synthesis can gate their clocks.

Lane pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - edge
     - stage
     - action
   * - E0
     - port
     - beat accepted
   * - E1
     - S1 issue
     - input register holds the beat, read address and enable go to the integrating bank
   * - E2
     - S2 read
     - bank latches the read, data valid 218 ps later (typical view only)
   * - E3
     - S3 add
     - read register captured, then forward select, add and saturate within the cycle
   * - E4
     - S4 write
     - accumulate register drives the bank's write port
   * - E5
     -
     - sum written

The input register takes each slot from the port, or from the skid register at the end of a
short-integration hold. The lane's enable (``CONTROL.LANE_ENABLE[i]``) is taken with the slot into the
input or skid register, and the skid's copy moves with the slot into the input register. The lane check
judges a beat by that copy as it leaves the input register. The beat issues to the bank when the copy is
set and the lane field matches, and a set copy with a differing field gives a field error. A slot held
by a short integration is therefore judged by the enable in force at its acceptance.

The read register keeps the 218 ps macro read out of the accumulate loop. The loop runs from the
accumulate register through a 4:1 AND-OR select into the 24-bit adders, the saturation and the 16-bit
count adder, and back. The select is decoded one cycle early from registered compares of address, bank
and valid. In priority order it takes the beat one cycle ahead (accumulate register), two ahead (write
register), three ahead (one-deep history register) or the bank's read data. Distance three must be
forwarded because our macro model returns unknown data for a read and a write of one address on the same
edge. Every compare includes the bank select, so nothing is forwarded across a swap.

The write latency of five cycles leaves one cycle of the customer's six. That cycle is used only by the
first slot after a short-integration hold, which may issue one cycle late.

Swap, drain and clear
---------------------

``lta_control`` tracks the parity and the cycles since the last swap slot. A slot's tag goes through the
same input and skid registers as its beats, and each beat carries its own bank bit, so beats issued before
the swap finish in the old bank.

The drain starts when no lane has a write pending in the old bank, about four cycles after the swap. It
reads lane 0 to L-1, cell 0 to 127, one word per cycle, and writes zero into each word one cycle after
reading it. A word passes through the lane's drain register, the L:1 drain mux register and a record FIFO
of at least six entries to the normalizer. The drain issues a read only with a credit, and credits count
FIFO entries, so the FIFO is the only elastic point. The normalizer advances whenever the record slice's
registered full flag is clear, never on ``rec_tready`` itself. An empty slice therefore always takes a
record, and ``rec_tready`` drives only the slice.

The overrun hold and the short-integration hold are decided in ``lta_control`` from the drain's done
flag and the cycle count compared with ``INT_LENGTH``. The start-up sweep drives ``clear_write`` for
both banks of every lane, one cell index per cycle.

Normalizer
----------

Each of the two dividers takes the magnitude of a sum (1 to 2\ :sup:`23`) and the count (1 to 65,535),
normalizes both to [1, 2) with leading-zero counts, and forms 26 quotient bits by restoring division at two
or three bits a stage. The final remainder gives a sticky bit. Both dividers share the normalized count.
The exponent follows from the two shift amounts and from whether the first quotient bit is set. Rounding
is to nearest even, with a carry out of the significand raising the exponent. A zero flag from the
normalize stage forces a zero sum to +0, and the zero-count flag forces both fields to +0.

Twenty-six bits are needed because a quotient below 1 uses the bits of weight 2\ :sup:`-1` to
2\ :sup:`-24` as its significand and the bit of weight 2\ :sup:`-25` as its round bit. The no-tie
argument and the range are stated in the interface note, and the reference model rounds the exact
rational instead, so that the two methods check each other.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 30 20 35

   * - clock
     - source
     - period (func)
     - use
   * - ``clk``
     - port
     - 943 ps
     - everything but the register file
   * - ``csr_clk``
     - ``lta_clock_divider``, ICG on alternate ``clk`` edges
     - 1,886 ps
     - AXI4-Lite slave and registers

The divider's gate enable is ``phase | both_reset``, its test enable is ``scan_en``, and the phase flop is
``phase <= both_reset ? 0 : ~phase``. The two clocks share one tree, every path between them is an
ordinary synchronous path of one ``clk`` period, and the SDC names no exception between them. The SDC
declares ``csr_clk`` with ``create_generated_clock -edges {1 2 5}`` on the gate output. The period is twice
the core period, within the customer's 1,887 ps. The event counters run on ``clk`` because events arrive
up to L times per ``clk`` cycle, and a register write that a ``clk``-domain unit acts on is qualified with
the phase so that it acts once.

Each reset pin passes through an ``lta_reset_sync`` of two plain flops on ``clk``. All other flops use
synchronous reset. A control flop that is clock gated codes its reset inside its enable (enable = en or
reset), because the Yosys ``clockgate`` pass skips a flop whose reset has priority over its enable.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - mode
     - ``scan_en``
     - clocks
   * - ``func``
     - 0 by case analysis
     - ``clk`` 943 ps, ``csr_clk`` 1,886 ps
   * - ``shift``
     - free, timed
     - ``clk`` 10 ns, every clock gate passed through its test enable

Scan
----

We use full scan with eight chains of ASAP7 scan flops (``SDFH``, output QN only), stitched by location
after placement. Yosys ties the test pin of every gate that it infers to 0, so a script after synthesis
finds each gate's test pin by query and connects it to ``scan_en``. The scan ports stand in the RTL with
the outputs tied low and are declared as inserted. In ``func`` the scan outputs get an output delay like
any other port. The scan flush simulation shifts through every chain and includes a flop behind a gate
whose functional enable is low.

Floorplan
---------

The outline is a rectangle 1.4 times taller than wide at 54% starting utilization. The macros stand
upright (8.36 x 33.6 um), because their pins lie on M4 along one long edge and M4 runs horizontally. A lane
block is two facing macros, the pong bank mirrored (MY, pins east) and the ping bank in R0 (pins west),
with the lane's read, accumulate and write logic in the channel between them. The kit's halo is 2 um on
every macro side. The input and skid registers, the lane check and the drain register need not sit in the
channel.

The floorplan script derives every size from the first synthesis, with these symbols:

- A\ :sub:`cells`: synthesized standard-cell area, A\ :sub:`lane`: one lane's accumulate logic, A\ :sub:`band`:
  drain, normalizer, register block and counters;
- A\ :sub:`macro` = 8.36 x 33.6 = 281 um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - size
     - formula
   * - core area
     - A\ :sub:`core` = (A\ :sub:`cells` + 2L · A\ :sub:`macro`) / 0.54
   * - core width and height
     - W = sqrt(A\ :sub:`core` / 1.4), H = 1.4 W
   * - channel width
     - C = A\ :sub:`lane` / (0.60 · 33.6 um) + 2 · 2 um
   * - lane block
     - w = 2 · 8.36 um + C + 2 · 2 um, h = 33.6 um + 2 · 2 um
   * - west strip
     - s = input registers of all lanes at 60% density over the core height
   * - band between rows
     - b = A\ :sub:`band` / (0.60 · (W - s))

The arrangement is a rule of the floorplan script. It tries, in this order, and takes the first that fits:

#. a single north-to-south stack beside the west strip, when L · h ≤ H and s + w ≤ W;
#. two rows along the north and south edges (two and two at four lanes, three and two at five), when
   s + ceil(L/2) · w ≤ W and 2h + b ≤ H;
#. three rows (two, one and two from north to south at five lanes), when s + 2w ≤ W and 3h + 2b ≤ H.

Each arrangement is checked for both row width and stack height, and the script stops with an error when
none fits rather than overlap macros. With the plan's estimates a five-lane core is too narrow for three lane
blocks in a row and too short for five in a stack, which is why the third arrangement exists. Which one is
used follows from the measured core at the chosen ``NUM_LANES``.

- The product pins run down the west edge in lane order, and the west strip holds the input and skid
  registers, the lane checks and ``prod_ready``.
- The drain mux sits at the centroid of the lane blocks' drain registers, and the normalizer runs from it
  eastward to the record slice at the east edge.
- The register block sits next to the ``csr_*`` pins on the south edge. ``clk`` and the scan ports enter at
  the north.

The script finds macros, pins and lane logic by query, so the arrangement follows ``NUM_LANES``. The CI
floorplan check holds the placed design to the rule (macro orientation, halos, pin sides, channel width,
utilization). The figures below come from the five-lane synthesis and floorplan (runs record "Placement
at five lanes").

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - A\ :sub:`cells` (um\ :sup:`2`)
     - 4,358 (7,110 with the ten banks)
   * - A\ :sub:`lane` (um\ :sup:`2`)
     - 288 to 299
   * - core W x H (um)
     - 97.3 x 136.1
   * - channel C and lane block w x h (um)
     - 18.9, and 39.6 x 37.6
   * - arrangement
     - three rows (lanes 0 and 1 north, lane 2 in the middle, lanes 3 and 4 south)

The channel came out narrower than the plan's 24 to 40 um because a lane synthesized to about 290 um\ :sup:`2`
of cells, scan flops included, against the plan's larger estimate.

Port buffers
~~~~~~~~~~~~

Every signal pin has one cell on its net, the port buffer (a hold buffer where hold repair put one in
front). The Liberty view that ``write_timing_model`` writes lumps the pin net onto that cell, so the view's
port figures drift from the block's as the pin net grows. We therefore bound the pin net:

- The pin net of every signal port must stay at or below **3.4 fF** of extracted capacitance (about 20 um
  of wire).
- Every path from an input or to an output must have at least **2 ps** of hold slack at SS and at FF in
  both modes. This is the view's own tolerance, so that a view within its tolerance can never hide a hold
  miss of the block.

The bound comes from the survey of release 1.0 (runs record "Boundary ECO"). There the view left its 2 ps
tolerance on every input whose pin net carried 6.3 fF or more. A straight line through the share of the
tolerance that each port uses, against its pin-net capacitance, reaches the full tolerance at 4.58 fF, with
a scatter of 0.57 fF about it. The bound is that load less twice the scatter. The survey shows that the pin
net's Elmore delay predicts the drift better than its capacitance (correlation 0.99 against 0.92), but the
capacitance is the figure that a placement script and a chip team can both read from an extraction.

Release 1.0 broke the bound on 14 ports (``csr_araddr[7:0]``, ``csr_awaddr[5:2]``, ``csr_clk_phase`` and
``rec_tvalid``), with 3.6 to 7.9 fF, because placement left their buffers 23 to 38 um from the pins. The
boundary ECO moves those 14 buffers to the nearest free sites, 2 to 10 um from their pins, which leaves
0.2 to 1.7 fF on the pin nets. Lane 3's banks and their halos cover the register port's pins on the south
edge, so no site lies directly beside them, and the ECO keeps its cells 2.5 um clear of each bank's pin
side, where the banks' data wires fan in.

Release 1.2 places every port buffer on the core edge facing its pin before detailed placement and holds
it there through every later legalization, so no ECO is needed. Its largest pin net is 2.26 fF
(``csr_wdata[27]``, section "Power and area recovery").

Clock tree and power
--------------------

The tree is built for ``clk`` with its wire estimate on M5 and LVT buffers, and ``csr_clk`` hangs on it
behind the divider's gate. Clock gating is inferred by Yosys ``clockgate`` with the ASAP7 ICG cell. The
kit keeps ``ICG*`` and ``SDF*`` on its dont-use list and our set-up leaves them there, since gates and scan
flops are placed by name. The resizer therefore cannot upsize a gate, and each gated net gets its buffers
from the tree builder.

The bank clocks are not gated. An idle bank is held with ``ren_in`` and ``wen_in`` low. A bank is read
at an edge only for a beat that is added to it, whose sum is written to the same word three edges later,
or by the drain, which clears the word one edge later. No other edge reads it, in cycles without a beat,
for a dropped beat, during reset or the clearing sweep included. A read that the core reset cuts short is
the only exception. Each bank's
``rclk`` and ``wclk`` (25 fF each, the load of about 100 flops) hang on their lane's register tree through
one strong leaf buffer, which is counted in the tree plan, so a bank is clocked with the lane flops that
drive it. Hold at the macro inputs (50 ps in the view) then needs only a few buffers per input. The tree is
built to meet the sign-off clock-pin slew at the slow corner.

Signals use M1 to M7. M8 and M9 carry only the power mesh, which the block's supply pins expose at the top.
Static IR drop must stay within 3% per rail with each bank taken as 2.5 mW. The estimated power density is 2
to 4 W/mm\ :sup:`2`, so the grid is dense from the first floorplan. The analysis feeds the grid at points on
a regular pitch that stands for the chip's bumps, not at every strap.

Power feed
~~~~~~~~~~

The block is fed from a flip-chip bump array above it. We model each rail's
bumps on a 40 um square lattice, with the VSS lattice offset by half a pitch in
x and y from the VDD lattice, so the array is made of staggered rows 20 um apart
and the nearest VDD and VSS bumps are 28 um apart. Each bump has a 16 um landing
pad and feeds every M9 strap of its rail under that pad, at both ends and the
middle of the overlap. The array is centred on the die. ``flow/power/feed_points.py``
reads the die and the M9 straps from the layout and prints the ``[power]`` table
that sign-off uses as ``sources``, so the model follows the floorplan.

The pitch follows from the drop budget, not from the bump current:

==========================================  ==============================
Supply at the sign-off power corner (TT)    0.70 V
Drop limit, 3% of the supply                21 mV
Logic power, routed block, TT               26.3 mW
Banks, 10 x 2.5 mW                          25.0 mW
Power density over the 13,200 um2 core      3.9 W/mm2
Current per rail                            73 mA
Current per bump (1,600 um2 each)           9 mA
==========================================  ==============================

- M8 and M9 are 0.4 ohm per square, and their 1.6 um straps stand 16.2 um apart
  per rail, so each of them spreads current at about 4 ohm per square. The
  drop from a bump to the point between bumps grows with the square of the
  pitch: at 50 um the static drop was 5.1% on VDD, at 40 um 1.5%.
- The pad must span the 14.6 um gap between two straps of one rail, so that
  every bump lands on its rail wherever the array falls. 16 um pads at a 40 um
  pitch leave 12 um between neighbouring pads, which a micro-bump process
  allows. At 30 um the pads would nearly touch.
- About 9 mA per bump is well inside a micro-bump's rating, so the bumps do
  not limit the pitch.

The estimate was made with OpenROAD's ``analyze_power_grid`` on the routed
database, with TT Liberty, default switching activity, M8 and M9 at
0.01 kohm/um (sign-off's value) and the feed points of the table:

==============================  ========  ========
Case                            VDD       VSS
==============================  ========  ========
Banks at 2.5 mW                 1.50%     1.60%
Every M9 strap fed              1.05%     0.96%
Array moved by P/4 in x and y   2.18%     2.66%
Banks at Liberty + 2.5 mW       3.25%     2.95%
==============================  ========  ========

About two thirds of the drop lies below M9, in the M5 and M6 straps and the
via stacks down to the rails. It is worst in the lane channels at the top
corners of the pong banks, whose M5 straps also carry the bank current. The
rest is spreading in M8 and M9. With the bumps added, the worst VDD cells
stand along the north edge in the channels of lanes 0 and 1, and the worst VSS
cells at the east edge, where the M7 to M9 mesh ends 9 um short of the core
and no VSS bump of the east column lands on a strap. The drop depends on where
the chip's bump array falls on the block, so the bump plan must keep the array
centred as modelled.

The figures above are estimates from the first routed run, before the sign-off ``ir`` check.

Sizing
------

``NUM_LANES`` moves the size most. The unit estimates of the plan sum to about 23,000 logic cells at four
lanes, while the customer plans about 48,000 instances, and ASAP7 synthesis usually gives more cells than
such estimates. We therefore synthesize at 3, 4 and 5 lanes and count ``synth_cells`` from sign-off.
``NUM_LANES`` is set to the count nearest 48,000 among the lane counts that meet the throughput goal below.
At one product per lane per cycle that goal needs at least four lanes, so three lanes are synthesized only
to show the trend. If no count reaches 48,000, the planned size is corrected here with the measured counts.
No logic is added to reach a size.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - ``NUM_LANES``
     - ``synth_cells``
     - macros
   * - 3
     - 26,661
     - 6
   * - 4
     - 28,964
     - 8
   * - 5
     - 31,432
     - 10

The counts come from the flow's own synthesis (clock gates inferred, before scan and placement; runs record
"Synthesized cell count by lane count"). No lane count reaches 48,000, so ``NUM_LANES`` is 5, the nearest,
and the planned size of the block is corrected to about 31,000 synthesized cells and ten banks. The
sign-off file keeps the specification's cell bound of 96,000, which the count is well inside.

Measured on the delivered layout ``r12_vt`` (runs record "Threshold recovery on the routed database";
sign-off, and the flow's reports and own checks of that run):

================================  ==========================================================
figure                            ``r12_vt``
================================  ==========================================================
synthesized cells                 31,037 (29,399 logic cells, 6,869 flops, 85 clock gates)
die                               101.144 x 140.002 um, 14,160 um\ :sup:`2` (goal at most 14,250)
core                              97.092 x 135.810 um, 13,186 um\ :sup:`2`
arrangement                       three rows of lane blocks (two, one, two), channels 19.01 um
placed cells                      34,689, of which 2,355 hold buffers
cell area                         5,311 um\ :sup:`2` of cells and 2,809 um\ :sup:`2` of banks
utilization                       54.1% at the start, 62.3% routed
scan chains                       8, of 858 or 859 flops
routed signal wire                194 mm, M2 to M7
power at TT on the workload       98.8 mW, 83.4 mW of it in the banks (estimate)
================================  ==========================================================

Throughput
----------

The testbench's workload run measures two figures.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - figure
     - definition
     - goal
   * - ``products_per_kcycle``
     - accepted products per 1,000 cycles over whole integrations of 1,024 cycles, with ``rec_tready`` high
     - at least 4,000
   * - ``records_per_kcycle``
     - records per 1,000 cycles from the first to the last record of a dump, both included
     - at least 1,000

With ``prod_ready`` high in every cycle the first figure is 1,000 · L, and with records back to back the
second is 1,000. Both goals leave no margin, so any bubble in the input or the drain shows as a miss.

Flow
----

- ``make`` runs OpenROAD-flow-scripts from a run-time platform that our set-up scripts build from the
  installed kit. They only tighten it: layer limits, dont-use, clock-tree, hold-buffer, tie, tap and fill
  lists, and per-layer RC.
- Floorplan, pins, macros, power grid, clock tree, scan stitching and repair are our own hook scripts,
  which find objects by query.
- The SDC is arranged by clock and interface, one file per mode, and is sourced again after clock tree
  synthesis so that port delays follow the mean clock arrival.
- ``make`` also builds the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC.

Sign-off
--------

The ``signoff`` command checks the design against the locked limits in its configuration, with modes
``func`` and ``shift`` and corners SS, TT and FF. It covers the testbench on RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, timing at every corner and mode with extracted parasitics and
5% OCV, port budgets, electrical rules, layout, the power grid and static IR drop, and DRC and LVS.

Our own scripts cover what the command does not measure:

- utilization, clock skew and insertion delay, and the Vt mix (SLVT at most 32% of instances);
- a scan flush simulation through every chain;
- a short four-state simulation in which no control output is unknown after reset;
- the per-layer RC correlation on M2 to M7 against OpenRCX (10% mean error on nets longer than 20 um);
- the stage margin correlation on the 500 worst endpoints (25 ps).

The RC correlation compares the global-route estimate of each net's wire delay with the extracted one, at
the load with the largest extracted delay. A layer's mean error is the signed mean of (predicted -
extracted) / extracted over the nets that the layer carries, and its magnitude must be at most 10% on
every layer with 50 such nets or more. The mean absolute error and the 10th and 90th percentiles are
reported beside it to show the scatter, and are not judged. The per-layer values are fitted on a routed
run other than the one judged. A stage margin is judged as the mean, over the 500 worst sign-off setup
endpoints, of the stage's slack estimate less its margin less the sign-off slack.

CI runs the design and bench checks, ``signoff run --early`` on the placed design, the flow through global
placement, and the floorplan check on every landing. ``make signoff`` rebuilds from a clean checkout to GDS
and runs everything, outside CI.

RTL freeze
----------

The RTL is frozen at commit 08dd0c0, after the first routed block passed sign-off timing, DRC, LVS and IR
drop with no RTL finding. A later RTL change needs a reason from a sign-off report, a review finding or a
failing test, and is recorded with that reason in the design review.

One change has been made since the freeze, at commit 3609983. The worst setup path after extraction on
the recorded sign-off run was the lane's accumulate loop, whose registered forward select drove all 64
operand bits (runs record "Forward select per field"). The select is now registered once per field, and
the lane proof, testbench, mutants and coverage were run again on the new RTL.

Boundary ECO
------------

Release 1.1 is release 1.0's routed database with a boundary ECO applied to it. The RTL, the flow and
the release 1.0 build stay as they were, so ``make`` still rebuilds release 1.0 exactly, and the ECO
(``eco/``) reads that database. It moves the port buffers whose pin nets break the bound under "Port
buffers" beside their pins, adds a hold cell where a port path has under 2.5 ps of hold in a mode at a
corner (2 ps and a margin of 0.5 ps for the ECO's own rerouting), and reroutes only the nets that it
touches. It has its own sign-off configuration, with the same limits, a frozen table and these targets:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - figure
     - target
     - basis
   * - cells moved
     - at most 14
     - one port buffer for each of the 14 ports over the pin-net bound
   * - cells added
     - at most 1
     - one hold cell for each port under 2.5 ps of hold in release 1.0 (``scan_in[0]``, 0.10 ps in
       ``shift`` at SS)
   * - nets rerouted
     - at most 34
     - the input and output nets of each moved cell and of the hold cell (30), and four released nets
       that the new wires pass too close to (listed in ``eco/freed_nets.txt``)
   * - setup slack at SS
     - at least +21.9 ps
     - release 1.0's +26.9 ps less 5 ps


Power and area recovery
-----------------------

Release 1.2 builds the release 1.1 RTL again with its own flow (``flow/r12/``), to take out what the
survey of release 1.1 found spent without need (runs record "Power and area survey"). Of 16.41 mW of logic
power at TT on the workload, the clock network takes 10.48 mW, the hold buffers 0.60 mW and leakage only
0.07 mW. 3,838 hold buffers (279.8 um2) hold transfers between clock gates whose groups sit 5 to 38 ps
apart at FF, the product inputs, and the crossings between ``clk`` and ``csr_clk``, which the flow's
two-corner session reads up to 100 ps short. 97% of the standard cells have more than 50 ps of setup slack
at SS. Release 1.1's function, outline, pins, modes, constraints and limits stay as they are.

Goals
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - goal
     - basis
   * - hold buffers
     - at most 1,919 and 140 um2
     - half of release 1.0's 3,838 and 279.8 um2, counted by ``flow/reports/hold_buffer_classes.tcl``
   * - cell area (sign-off)
     - below 5,408.5 um2
     - release 1.1's 5,408.47 um2
   * - logic power at TT on the workload
     - at most 15.59 mW
     - 5% below release 1.1's 16.41 mW (sign-off's power less its bank figure)
   * - sign-off power
     - at most 99.03 mW
     - release 1.1's 99.85 mW less the 0.82 mW saving above
   * - SLVT share and leakage
     - at most 5.6%, below 1.356 mW
     - release 1.1's figures
   * - setup at SS
     - at least +21.9 ps, no negative endpoint
     - release 1.0's +26.9 ps less 5 ps
   * - hold
     - at least 0 in every mode and corner, and 2 ps on every port path at SS and FF
     - the limits, and the floor under "Port buffers"
   * - pin nets
     - at most 3.4 fF
     - "Port buffers"
   * - port registers from the mean clock arrival
     - at most 40 ps at every corner
     - the 47.2 ps bar of sign-off's ``clocks`` check less a 7.2 ps margin for the route

The outline, the pin plan, the 54% starting utilization, IR drop, clock-pin slew, scan shift and the own
checks keep release 1.1's targets.

Plan
~~~~

- Clock gates. The tree builder treats the clock gates as macro sinks and groups them four to a leaf
  buffer over up to 67 um, so gates that feed each other hang on different buffers. ``flow/r12`` groups
  them within 20 um and leaves out the tree's dummy loads (``CTS_ARGS``). At the clock tree stage the
  transfers of release 1.1's functional hold buffers with more than 5 ps of capture-late skew at FF fell
  from 721 to 207 of 1,207, and the tree drew 0.62 mW less at TT. Placing each gate at its sinks changed
  nothing (the placer already does), and cloning spread gates cost 0.7 to 2.1 mW of clock power, more than
  the hold buffers it saves. A post-tree branch delay with a setup guard gained nothing reliable. The
  product port gates, the ``csr_clk`` branch, the bank clocks and the scan links are left as specified.
- Hold margin. The flow repairs hold with both corners loaded to one margin. On release 1.1 its
  global-route estimate was at most 8.7 ps optimistic against sign-off on register paths at FF, where hold
  binds, so ``HOLD_SLACK_MARGIN`` is 9 ps. Hold is repaired in the global-route stage only, on the
  estimate that margin was measured on; the clock-tree stage repairs setup alone. Port paths and the ``clk``/``csr_clk`` crossings are left out of
  the flow's hold repair (``flow/r12/flow.sdc``, flow only) and repaired after global routing by
  ``flow/r12/scripts/corner_hold.tcl``, which times them one mode and one corner per session with the
  sign-off SDC: port paths to 2 ps plus the margin, crossings to the margin. An input whose every endpoint
  is short gets the common delay behind its port buffer. Other buffers go at the data pin nearest the
  path's start whose setup slack stays above the recovery floor with their delay added, so that they
  serve the other endpoints behind that pin too. Pins on a port's own net are passed over.
- Power recovery. ``flow/r12/scripts/recover_power.tcl`` moves SLVT cells to LVT and then steps cells
  down in drive strength, in batches, and takes back every change whose cell or driver falls under the
  floor, or loses hold below the margin. It runs twice, each time before the database that the
  stage-margin check reads for its stage. In the clock-tree stage it runs after that stage's repair on
  the placement estimate, with a floor of the setup goal plus three standard deviations of that
  estimate's error on the built tree, 21.9 + 3 x 13.7 = 63.0 ps. In the global-route stage it runs on
  the global-route estimate ahead of the stage's slew, setup and hold repair, with a floor of the goal
  plus three standard deviations of the global-route estimate's error on release 1.1,
  21.9 + 3 x 8.2 = 46.5 ps. The global-route repair then brings every endpoint to 40 ps on its estimate
  (the stage margin), which stays above the goal at sign-off down to 2.7 standard deviations of that
  error.
- Port buffers. Placement puts every port buffer, the scan ports' buffers included, on the core edge
  facing its pin before detailed placement (``flow/r12/scripts/port_buffers.tcl``). Every later detailed
  placement holds them there (``flow/r12/scripts/port_lock.tcl``), so the pin nets meet the bound under
  "Port buffers" with no ECO.
- Threshold recovery on the routed database. The final stage moves signal cells from LVT to their RVT
  twins on the routed and filled database (``flow/r12/scripts/routed_vt.tcl``), which changes no wire: a
  cell and its twin differ only in their threshold layers. It judges setup at SS in ``func`` with the
  parasitics extracted as sign-off does, keeps a move only while every path through the cell and its
  drivers keeps a floor of 90 ps, or its own slack where that was lower, and while every pin of the
  cell's output net stays within 90% of the slew limit or no slower than before. Clock cells and cells
  that no ``func`` path times stay in LVT. The floor keeps every endpoint under 90 ps of setup on its
  cells, which covers the worst endpoint and the 500 that the stage-margin check reads. Hold at FF is
  timed in both modes before and after, and the stage fails where it fell (design review, "Threshold
  recovery on the routed database").

Results
~~~~~~~

The delivered five-lane layout ``r12_vt`` (runs record "Threshold recovery on the routed database"),
made by this flow from the lane that takes its enable with the slot, gives SIGNOFF PASS with every goal
above that sign-off measures. It reads +31.9 ps of setup at SS, +8.1 ps of hold at FF, 5,311.1 um2 of
cells, 15.338 mW of logic power, 98.78 mW in all and 1.315 mW of leakage. 21,222 cells are RVT and the
SLVT share is 0.20%, every port path has at least 14.67 ps of hold, the largest pin net is 2.19 fF, the
port registers sit at most 32.2 ps from the mean, and the stage-margin check passes. Two goals are
missed and stand in the pending list:

- 2,355 hold buffers (171.7 um2) against 1,919 and 140 um2. 795 of them hold port paths, most on the 206
  product inputs under the SDC's 8 ps hold uncertainty.
- 256 of the 1,248 transfers of release 1.1's functional hold buffers that are still found see more than
  5 ps of capture-late skew at FF, against none.

Four-lane derivative
--------------------

Release 1.3 adds a second product, the four-lane derivative ``rigaudon_lta_l4``. It is the same RTL at
four lanes and eight banks, the lane count that the customer planned, built by release 1.2's flow into an
outline of its own. Release 1.2 stays as released. The derivative also shows that the flow follows the lane
count and the top's name with no hand edits, in the floorplan, pins, power grid, clock tree, scan, repair,
checks and views.

Top level
~~~~~~~~~

The top ``rigaudon_lta_l4`` (``rtl/rigaudon_lta_l4.sv``) instantiates ``rigaudon_lta`` as ``u_core`` with
``NUM_LANES`` = 4 and contains nothing else. We need the wrapper because sign-off reads a top with no
parameter override. Every file of the five-lane RTL is unchanged.

Flattening puts the instance name ``u_core.`` in front of every inner name. The two reset crossings
therefore end at ``u_core.u_core_reset.stage1`` and ``u_core.u_csr_reset.stage1``, and the banks are
``u_core.g_lane[i].u_lane.u_ping.u_macro`` and ``u_core.g_lane[i].u_lane.u_pong.u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 60 14

   * - interface
     - edge
     - ports
     - pins
   * - product input
     - west
     - ``prod_valid[3:0]``, ``prod_re[51:0]``, ``prod_im[51:0]``, ``prod_weight[15:0]``,
       ``prod_addr[35:0]``, ``prod_tag``, output ``prod_ready``
     - 162
   * - record output
     - east
     - ``rec_tvalid``, ``rec_tdata[127:0]``, ``rec_tlast``, input ``rec_tready``
     - 131
   * - register port
     - south
     - AXI4-Lite ``csr_*`` (8-bit addresses, 32-bit data), output ``csr_clk_phase``
     - 99
   * - clock, resets, scan
     - north
     - ``clk``, ``rst_n``, ``rst_csr_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 20

The west edge carries 4 + 52 + 52 + 16 + 36 + 1 + 1 = 162 pins, against 207 at five lanes. The other
edges, the port budgets, clocks, modes and uncertainty are those of the five-lane block.

Address, record and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cell address is 9 bits wide, with the lane in bits 8:7 and the cell index in bits 6:0. The record
keeps its 10-bit cell field in bits 89:80 and zero-extends the address into it, so ``rec_tdata[89]`` is 0
in every record. The derivative's sign-off configuration lists it as a constant output with that reason.

The register map keeps its layout. The entries that depend on the lane count read as follows at four
lanes.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - address
     - register
     - at four lanes
   * - 0x00
     - ``CONTROL``
     - ``LANE_ENABLE[3:0]`` in bits 11:8, reset value ``0x00000F00``
   * - 0x08
     - ``STATUS``
     - bits 11:8 read 4
   * - 0x20 to 0x2C
     - ``PRODUCTS[0]`` to ``PRODUCTS[3]``
     - beats accepted on each lane
   * - 0x30 to 0x3C
     - none
     - unmapped, SLVERR (0x30 is ``PRODUCTS[4]`` at five lanes)
   * - 0x40 to 0x58
     - ``INTEGRATIONS`` to ``SATURATED_RECORDS``
     - same addresses as at five lanes

Inside ``lta_counters`` the counters after the lane counters are indexed from ``NUM_LANES`` on (4 to 10
at four lanes, 5 to 11 at five), and ``lta_csr`` maps each bus address to its index. The index is not
seen at any port.

Throughput at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~

Four lanes take four beats per cycle, so with ``prod_ready`` high in every cycle the workload gives 4,000
products per 1,000 cycles. The locked bench goals stay at 4,000 products and 1,000 records per 1,000
cycles. The product goal then has no margin, and the workload must present a beat on every lane in every
cycle of its whole integrations. A dump of 4 x 128 = 512 records takes 512 cycles plus the pipeline
latency, inside the shortest legal integration of 1,024 cycles.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The derivative's outline follows from its first synthesis (29,014 cells, 6,231.8 um\ :sup:`2` with the
eight banks) by the formulas of "Floorplan". Synthesis counts each bank at its Liberty area of
275.2 um\ :sup:`2`, and the formula at its size of 281 um\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - A\ :sub:`cells`
     - 6,231.8 - 8 x 275.2 = 4,030 um\ :sup:`2`
   * - A\ :sub:`core`
     - (4,030 + 8 x 281) / 0.54 = 11,625 um\ :sup:`2`
   * - W x H
     - 91.12 x 127.57 um
   * - die, with the 2 um core margin
     - 95.12 x 131.57 um, 12,516 um\ :sup:`2`
   * - core, snapped to rows and sites
     - 91.04 x 127.17 um, 11,578 um\ :sup:`2`
   * - starting utilization
     - 54.2% (6,277 um\ :sup:`2` of cells and banks)

The flow's floorplan step gives the same die and core. The die area is held as the goal
``die_area_um2`` at most 12,516 um\ :sup:`2` in the derivative's sign-off configuration, until the outline
joins its locked limits.

The floorplan rule of "Floorplan" picks the arrangement from this core. A single stack is rejected,
because four lane blocks need L · h = 150.4 um by the formula (146.4 um as the script counts them, with a
4 um gap between blocks and none at the core edges) against 127.17 um of core height. Two rows fit. Two
lane blocks and the west strip take 82.3 um of the 91.04 um width, and the two rows take 75.2 um of the
height, which leaves 52 um for the band. Lanes 0 and 1 stand along the north edge and lanes 2 and 3 along
the south edge, with the drain, normalizer and register block in the band between them. The figures below
come from the floorplan script's report of the derivative's first floorplan.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - A\ :sub:`lane` (um\ :sup:`2`)
     - 290.8 to 300.3
   * - core W x H (um)
     - 91.04 x 127.17
   * - channel C and lane block w x h (um)
     - 18.9, and 39.6 x 37.6
   * - west strip s (um)
     - 3.03
   * - arrangement
     - two rows (lanes 0 and 1 north at y = 95.712 um, lanes 2 and 3 south at y = 2.160 um)

Power grid
~~~~~~~~~~

The derivative's die is 95.1 um wide, so the bump array of "Power feed", centred on the die, lands two
bump columns of each rail on the M9 straps where the five-lane die takes three. The west VDD column
falls 2.4 um outside the die, and the lane 0 banks are then fed from 30 um away. With release 1.2's grid
the first run read 6.1% of static drop on VDD and 5.7% on VSS, and still 3.1% and 3.5% with the array
moved to give three columns per rail, so the grid is short as well as the feed.

The derivative's grid is therefore release 1.2's grid with a second set of M7, M8 and M9 straps halfway
between the first (``flow/l4/power_grid.tcl``), which halves the spreading resistance above M6. M7
carries under 1% of the signal wiring, and M8 and M9 carry power only, so the extra straps cost no
routing. The feed points are made from this grid by ``flow/power/feed_points.py``: 8 VDD and 8 VSS
bumps, with 48 feed points per rail.

Per-layer RC and margins
~~~~~~~~~~~~~~~~~~~~~~~~

The per-layer RC of release 1.2 was fitted on a five-lane run. On the derivative's first run the M5
estimate read 10.5% high, because its M5 nets include the long runs between the north and south rows of
lane blocks. The derivative's own values are fitted on that run by ``flow/rc/fit_layer_rc.py`` into
``flow/l4/layer_rc.tcl``, which replaces the kit set-up's file in the derivative's platform. The margin
record ``flow/l4/stage_margins.toml`` states the means and spreads measured on the same run.

Post-route hold ECO
~~~~~~~~~~~~~~~~~~~

The flow repairs port hold at global route, one mode and corner per session, to 2 ps plus the 9 ps
margin. Over the 401 port paths of the first run the estimate read 2 ps more hold than extraction on
average, with a spread of 4 to 7 ps, but two long port nets read 23 and 28 ps more. ``make l4-eco``
therefore times every port path on the routed database with extracted parasitics at SS and FF in both
modes, and adds a hold cell at the load of each path under 2.5 ps, with the boundary ECO's plan, edit,
route and finish scripts. The ECO router holds every other wire and does not see a corner-spacing
conflict between a new wire and a held one, so the result is checked around the touched nets
(``flow/l4/eco_conflicts.tcl``), and a held net in conflict is rerouted with them in a further round.
A plan with no edit leaves the flow's database as it is. Sign-off, the checks and the views read the
ECO's results.

Port-register gates
~~~~~~~~~~~~~~~~~~~

The derivative keeps release 1.2's goal for its port registers, at most 40 ps from the mean clock
arrival at SS (section "Power and area recovery", "Goals"). The tree builder takes a clock gate as one sink and balances its clock pin against an
estimate of the subtree below it. At four lanes the gates of the product input and skid registers each
clock 161 registers spread over all four lane blocks, north and south, and the estimate fell short: on
the derivative's first release run those registers sat 37 to 46 ps ahead of the mean at SS. Gates
behind the delay chains that the tree builder adds to balance the others can come out late instead; a
fetch register at the end of a scan chain sat 41.8 ps after the mean on the first run.

The derivative's tree stage therefore runs ``flow/r12/scripts/port_gates.tcl`` once the tree is built
and the SDC has been read again, ahead of timing repair. It finds the registers that a product, record
or scan port path of ``clk`` starts or ends at, groups them by clock gate, and times them on the
placement estimate at the slow corner against the mean that the SDC's port budgets use:

- a gate whose earliest port register is more than 20 ps ahead of the mean gets a ``BUFx2`` delay
  buffer at its clock pin, one at a time, until that register is within 20 ps; a buffer that would put
  the gate's latest port register more than 20 ps after the mean is taken out again;
- a gate whose latest port register is more than 20 ps after the mean takes its clock from one buffer
  further up the tree builder's delay chain, a buffer at a time, on the same terms;
- a bank clock buffer hung on a gate's clock moves with the gate, and the SDC is read again so that the
  port budgets' reference follows the new mean.

The allowance of 20 ps is half of that goal, which leaves the other half for the change
from the placement estimate to extracted parasitics and routing. Delaying the product gates costs port
hold at the product inputs, which the flow's port-hold step repairs after global routing with the other
port paths, and gives the same amount back on the transfers that those registers launch. Release 1.2
sets no allowance, so its tree stage and its layout are unchanged.

Port hold
~~~~~~~~~

The SDC's port delays refer to the register clock pin at the mean clock arrival, which the SDC measures
as it is read, and sign-off reads it with the extracted parasitics in place. The port-hold step of
release 1.2 ("Hold margin" in the plan of "Power and area recovery") reads the SDC before its
global-route estimate, so that its reference is the mean of a tree without wires. On the derivative that
reference stood 4.9 to 6.5 ps later at FF than sign-off's, and every input of ``clk`` read that much more
hold in the step than at sign-off. The derivative's configuration sets ``HOLD_ESTIMATE_FIRST``, and the
step then reads the SDC after the estimate. Release 1.2 keeps its order, so that its layout is unchanged.
The post-route ECO stage stays as the derivative's last step; with no port path under its 2.5 ps it
takes the flow's layout over unchanged.

Build and sign-off
~~~~~~~~~~~~~~~~~~

- ``make l4-synth`` to ``make l4-final`` run release 1.2's flow with the derivative's design name, top
  and lane count. The derivative has its own results folder
  (``build/flow/results/asap7/rigaudon_lta_l4/base/``), platform folder (``build/platform_l4/asap7``)
  margin record (``flow/l4/stage_margins.toml``) and per-layer RC (``flow/l4/layer_rc.tcl``), and
  ``make l4-eco`` writes the ECO's results beside the flow's (``.../rigaudon_lta_l4/eco/``).
- ``flow/power/feed_points.py`` generates the power feed points from the die and M9 straps of the
  derivative's own floorplan, on the bump array of "Power feed".
- ``signoff/rigaudon_lta_l4.toml`` includes the locked ``signoff/rigaudon_lta_l4.limits.toml``, which holds
  the five-lane block's limits less its outline goal, and a design file of its own. That file names the
  derivative's design JSON, the crossing targets under ``u_core.``, the constant output
  ``rec_tdata[89]`` and the feed points.
- ``make l4-check`` holds the derivative to the port-hold and pin-net bounds of "Port buffers" and
  counts its hold buffers by class, as ``make r12-check`` does for release 1.2. ``make l4-views`` and
  ``make l4-views-check`` write its views and read them back.

The derivative's timing, power and IR drop are in the runs record "Four-lane derivative".

Spare cells
-----------

Release 1.4 builds the four-lane derivative again with spare cells in its rows, as revision A0, so that a
late functional fix can be made on its routed layout in metal alone. Revision A1 is the first such fix
(section "Revision A1"). Level and top stay ``rigaudon_lta_l4``, and the RTL, ports, clocks, modes and
locked limits are the derivative's. Release 1.3's derivative, which has no spares, stays buildable as
released, and release 1.2 is not touched.

Grid and mix
~~~~~~~~~~~~

The spares are placed by a rule and are not aimed at any known change. We size them for the two classes
of fix that we expect, a few dozen gates in one region and a few flops.

Spare groups stand on a uniform grid over the standard-cell rows, with none over a bank or in a bank's
2 um halo. Of the 11,578 um\ :sup:`2` of core in "Outline and floorplan", the eight banks and their halos
cover about 3,700 um\ :sup:`2` (eight of 12.36 x 37.6 um), which leaves about 7,900 um\ :sup:`2` of rows. A
pitch of 12 um gives one group per 144 um\ :sup:`2`, about 55 groups in all. A region of about 20 um
radius, the size of one lane block's logic or of the normalizer's band, then reaches 8 or 9 groups. That
is 16 to 18 each of OR2 and NOR2, 104 to 117 gates of all types and 16 to 18 flops, enough for a fix of a
few dozen gates even where it needs mostly one type. At 15 um the rows would hold about 35 groups and such
a region 5 or 6, so a fix of 18 gates of one type would use nearly every group around it.

The pitch is fixed at 12 um, and the grid's origin follows from a rule. Every origin on a 0.25 um step
within one pitch is tried, and the one that leaves the most points outside the banks is taken (on a tie,
the smallest offset in x and then in y). For this count each bank's halo is grown by a group's size,
2.7 um in x and three rows in y, so that no group reaches a halo once it is legalized, and points within
a group's size of the core's edge are left out. On the derivative's floorplan the rule gives 58 groups,
with the origin 4.25 um in x and 1.0 um in y from the core's lower-left corner.

Each group holds the cells below, all in the flow's LVT flavour (``_ASAP7_75t_L``). The kit has no
multiplexer cell, so the AO22 with one of the inverters serves as a 2:1 multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - cell
     - per group
     - area (um\ :sup:`2` each)
     - inputs
   * - ``INVx1``
     - 2
     - 0.0437
     - tied low
   * - ``NAND2x1``, ``NOR2x1``, ``OR2x2``
     - 2 each
     - 0.0875
     - tied low
   * - ``AND2x2``
     - 1
     - 0.0875
     - tied low
   * - ``XOR2x2``
     - 1
     - 0.1604
     - tied low
   * - ``AO22x1``
     - 1
     - 0.1312
     - tied low
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.1458
     - tied high
   * - ``SDFHx1``
     - 2
     - 0.3645
     - D tied low, see "Spare flops"
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 0.0437
     -
   * - group
     - 15 spares and 2 ties
     - 2.012 and 0.087, 2.100 in all
     -

With the AOI22 and OAI22 tied high, either of them is a NOR2 once two of its pins leave the tie, and
with an inverter an OR2. The other two pins stay tied. The outputs of every spare are left open. The
gates and tie cells of a group carry ``dont_touch``, so that repair neither sizes nor removes them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - revision A0's spares
     - release 1.3's derivative
     - share
   * - instances
     - 870 spare gates and flops (754 gates, 116 flops), and 116 tie cells
     - 32,250
     - 2.7%, 3.1% with the ties
   * - cell area
     - 116.7 um\ :sup:`2` of spares and 5.1 um\ :sup:`2` of ties, 121.8 um\ :sup:`2` in all
     - 4,931.4 um\ :sup:`2`
     - 2.5%

Release 1.3's figures are those of run ``l4_ref`` (runs record "Four-lane derivative"). We aimed at
about 2.5% of the instances and at most about 3% of the cell area. The origin rule found 58 groups where
the estimate of rows gave 55, which puts the spares at 2.7% of the instances.

Placement
~~~~~~~~~

The spare step (``flow/l4a0/spares.tcl``) runs after global placement, in place of the derivative's
scan stitching step, which it calls once the groups exist. It places each group centred on its grid
point, in three rows of at most 2.7 um from the point's row upward, and the detailed placer legalizes
the groups with the rest of the cells.

Groups are numbered from the south-west, row by row. Their cells are named ``spare_gNN_<kind>_<k>``,
and their tie cells ``spare_gNN_tielo`` and ``spare_gNN_tiehi`` drive the nets ``spare_gNN_lo`` and
``spare_gNN_hi``. The step writes the counts and the grid points to ``spares.txt`` among the run's
reports.

Spare flops
~~~~~~~~~~~

The spare flops are created in the same step, before the scan chains are stitched. A spare flop has D
tied low and its scan enable on the net that drives the SE pins of the swapped flops (``scan_en`` behind
its port buffer). Its clock is ``clk``, the clock port's own net, which feeds the clock gates and the
ungated flops, so the tree builder makes the spare flops sinks of the ungated core clock tree. The
stitching step puts them into the eight chains like every other flop. Full scan therefore holds when a
fix uses a spare flop, and the scan checks see no flop outside a chain.

The spare flops carry no ``dont_touch``, because the tree builder stops on a ``dont_touch`` flop
(ODB-0370). No repair step removes a flop, so they stay in place without it.

Build and targets
~~~~~~~~~~~~~~~~~

- A0 is release 1.3's derivative flow with the spare step. Its flow configuration
  (``flow/l4a0/config.mk``) includes the derivative's and adds the spare settings, and it has its own
  platform folder (``build/platform_l4a0/asap7``) and margin record (``flow/l4a0/stage_margins.toml``).
  The flow writes its results under the variant ``a0``
  (``build/flow/results/asap7/rigaudon_lta_l4/a0/``), and its post-route ECO stage under ``a0_eco``.
- ``signoff/rigaudon_lta_l4_a0.toml`` includes the locked ``signoff/rigaudon_lta_l4.limits.toml`` and
  the derivative's design file.
- The derivative with no spares and A0 are built from the same RTL by the same flow, and each has a
  layout of its own.
- A0 and release 1.3 share their top, die and bank placement, so the own checks' run guard also
  compares the count of spare gates and flops, without the tie cells. It must read 0 for release 1.3
  and 870 for A0 and A1.

A0 is held to the derivative's targets.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - target
   * - sign-off
     - every locked limit
   * - die area
     - at most 12,516 um\ :sup:`2`
   * - setup in ``func`` at SS
     - at least +21.9 ps
   * - hold
     - at least 0 in every mode and corner
   * - port hold at SS and FF in both modes
     - at least 2 ps, with no edit in the post-route ECO stage
   * - pin nets
     - at most 3.4 fF
   * - port registers from the mean clock arrival
     - at most 40 ps
   * - own checks
     - 9 of 9

The measured cost of the spares in power, leakage and hold buffers, against release 1.3's derivative,
is in the runs record "Spare cells".

Revision A1
-----------

Revision A1 changes one function of A0 in metal alone. In a record whose count is 0, the real and
imaginary fields carry the FP32 quiet NaN ``0x7FC00000`` in place of +0. A consumer that averages records
without reading the zero-count flag then gets NaN rather than a sum pulled toward zero. The flag, the
counters and every other case are unchanged, and a zero sum with a nonzero count still gives +0 (interface
note, "Zero-count records").

Change
~~~~~~

The change is made after the normalizer's record register ``record_data``, where the zero-count flag
(bit 90) is already a register. Each of bits 30:22 and 62:54 becomes the OR of its registered value and
bit 90 on its way to the record slice. A zero-count record has both fields at ``0x00000000``, and with
bits 30:22 set a field reads ``0x7FC00000``. In a record with a nonzero count bit 90 is 0 and every bit
passes unchanged.

We make the change at that point because there it is 18 two-input ORs whose inputs are registers. The
same change ahead of the register would alter the rounding logic, about 300 cells of types that no spare
group holds.

The RTL, model and testbench changes are patches in ``eco/a1/`` (``rtl.patch``, ``model.patch`` and
``tb.patch``), which make applies to copies under ``build/``, so that the derivative's own files stay as
released. The RTL patch puts the OR at exactly the point above. The patched RTL is synthesized whole only
as the equivalence reference, and its netlist is never placed.

Edit and routing
~~~~~~~~~~~~~~~~

A1 is a scripted stage on A0's final database. The edit is an explicit list of the 18 OR functions
(``eco/a1/edit.txt``), not a difference of netlists, because a resynthesized netlist shares no gate or
net names with A0. In the flat netlist the record register is named after the core's net that it drives
(``u_core.record[b]``), and every bit is an SDFH scan flop, whose only output is QN. Each pin net
therefore carries the inverse of its bit, and the net that takes over the bit's loads must carry the
inverse of the OR, NOT (r[b] OR r[90]) = (NOT r[b]) AND (NOT r[90]). So each function is the AND of two QN
nets. The loads of a bit's QN net move to the function's output,
except the next flop's scan input, which stays so that shifting is unchanged. The flag's QN net alone
would drive 18 gates, and on release 1.3's placement its rising slew at SS came to 317 ps against the
Liberty limit of 320 ps, so each half of the functions takes the flag from a copy of its net, two spare
inverters in series beside the flag register.

Each function is mapped onto the nearest free spares of a group that make it: an AND2, or a NAND2 with an
inverter. The same mapping has OR2, NOR2 with an inverter, and the AOI22 or OAI22 with two pins kept on
their tie for functions of the other polarity. The inputs of a spare that is used leave their tie net
and join the fix's nets. No cell is added, removed, moved or resized, and the fill stays as it was.

A1 has its own route script. It routes the touched nets on M1 to M5 with every other wire held, and it
stops rather than free a held net or touch a wire on M6 or above. Before the edit it checks that no net
that the fix changes has wires on M6 or above in A0, and stops if one has. The stop is seen once on a
net with M6 wires (``make l4a1-route-stop-test``). The boundary ECO's scripts stay as they are.

The masks that may change are M1 to M5 and V1 to V4. The base layers, V5, and M6 to M9 with V6 to V8
are kept.

Sign-off and hand-off
~~~~~~~~~~~~~~~~~~~~~

``signoff/rigaudon_lta_l4_a1.toml`` has A0's limits and goals. Three of its checks judge the change
itself.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - requirement
   * - ``frozen``
     - the kept layers above equal to A0's final database
   * - ``equiv``
     - the routed netlist proved equal to the patched RTL synthesized whole
   * - ``faults``
     - a ``[[fault]]`` that plants A0's record output in the patched copy fails the bench

A1's views are written into their own folder, and its LEF must be the same as A0's. The spares used,
with the function, spare and distance of each, are listed in the runs record "Spare cells", section
"Revision A1".
