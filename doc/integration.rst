Rigaudon-LTA integration notes
==============================

Rigaudon-LTA is one flat hard block, ``rigaudon_lta``, placed once at the end of each X-engine slice. At
five lanes it holds ten SRAM banks and about 31,000 synthesized cells in an outline 1.4 times taller
than wide, with a locked die area of at most 14,250 um\ :sup:`2`. It takes products from the slice's
cross-multiply array on the west edge, sends records east on AXI4-Stream and is configured over
AXI4-Lite on the south edge. What is seen at the ports and registers is defined in the Rigaudon-LTA
interface note. The die measures 101.144 x 140.002 um (14,160 um\ :sup:`2`) on run ``r12_vt`` (runs
record "Threshold recovery on the routed database").

Pins
----

=====  ====  ==========================================================================================
edge   pins  ports
=====  ====  ==========================================================================================
north  20    ``clk``, ``rst_n``, ``rst_csr_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
west   207   ``prod_valid``, ``prod_re``, ``prod_im``, ``prod_weight``, ``prod_addr`` lane by lane, lane 0
             at the north, with ``prod_tag`` and ``prod_ready`` between lanes 2 and 3
east   131   ``rec_tvalid``, ``rec_tdata[127:0]``, ``rec_tlast``, ``rec_tready``
south  99    AXI4-Lite ``csr_*`` (8-bit addresses, 32-bit data) and ``csr_clk_phase``
top    2     ``VDD`` and ``VSS``, the M9 straps of the block's mesh
=====  ====  ==========================================================================================

Every switching port meets a buffer near its pin, with at most 3.4 fF on the net between them (2.19 fF
at most on ``r12_vt``). Signals
use M1 to M7, and M8 and M9 carry only the block's power mesh. The abstract blocks every layer from M1 to
M9 over the whole outline, so the chip routes no signal across the block.

Clocks
------

``clk`` is the block's one clock pin. Its period is 943 ps in functional mode (``func``) and 10 ns in scan
shift (``shift``), with 28 ps of setup and 8 ps of hold uncertainty in both modes. The block builds its own
tree behind a BUFx12 just inside the pin. The chip balances the pin as a sink whose insertion delay is the
clock tree path of the Liberty model, so that the block's registers and the chip's neighbouring
registers are clocked together. The mean insertion delay and the largest offset of a port register from
it are, on ``r12_vt``:

========  ======================  ==================================
corner    mean ``clk`` arrival    largest port register offset
========  ======================  ==================================
SS        284.8 ps                32.2 ps (limit 47.2 ps)
TT        213.8 ps                23.3 ps
FF        173.4 ps                18.8 ps
========  ======================  ==================================

The register clock ``csr_clk`` is made inside the block and does not leave it. A phase flop on ``clk``
toggles every cycle and enables a clock gate, so ``csr_clk`` rises on every other ``clk`` edge (1,886 ps
in ``func``). The block's SDC defines it with ``create_generated_clock -edges {1 2 5}`` on the gate output,
and every path between the two clocks inside the block is an ordinary one-period path. In ``shift`` every
clock gate passes ``clk`` through its test enable, and no register clock is defined.

The phase flop drives ``csr_clk_phase`` on the south edge. It is high in the ``clk`` cycle before each
``csr_clk`` edge and is a core-clock output timed like ``prod_ready``.

The chip's register interconnect (the AXI4-Lite master) runs on ``clk``. Each of its flops that drives or
samples a ``csr_*`` pin takes ``csr_clk_phase`` as its clock enable, so it acts only on the ``clk`` edges
that are also ``csr_clk`` edges, and data launched at one such edge is captured at the next, two ``clk``
periods later. The Liberty model times the ``csr_*`` pins against ``clk``, because the register clock is
made inside the block, so a chip timer sees one period unless told otherwise. The chip's SDC therefore
needs these multicycle paths, with their reason written above them (``u_lta`` stands for the block's
instance):

.. code-block:: tcl

   # The register interconnect's csr_* flops are enabled by csr_clk_phase and the
   # block's register flops run on every other clk edge, so these paths launch and
   # capture on register clock edges two clk periods apart.
   set register_pins [get_pins {u_lta/csr_aw* u_lta/csr_w* u_lta/csr_b* u_lta/csr_ar* u_lta/csr_r*}]
   set_multicycle_path -setup 2 -through $register_pins
   set_multicycle_path -hold 1 -through $register_pins

The patterns leave out ``csr_clk_phase``, which is a one-period path into the interconnect's enables.
When the block is timed from its netlist with its own SDC instead of the model, ``csr_clk`` exists and
the same paths cross between ``clk`` and ``csr_clk``. The multipliers then count ``clk`` periods at the
launch end (``-start``) for paths into the block and at the capture end (``-end``) for paths out of it.

Resets
------

``rst_n`` resets the ``clk`` domain (lanes, control, dump, normalizer, record port, counters and the
integration number) and keeps the register settings. The block then clears its banks in a 128-cycle
sweep with ``prod_ready`` low. ``rst_csr_n`` resets the registers and the AXI4-Lite slave. ``CONTROL``
then reads disabled, so ``prod_ready`` stays low until software sets ``ENABLE`` again.

Both pins are active low and asynchronous, for assertion and release. Each enters its own two-stage
synchronizer on ``clk`` inside the block, and all logic behind them uses synchronous reset. The chip
needs no synchronizer of its own, but ``clk`` must run while a reset is asserted. The block's SDC bounds
the wire from each pin to its first stage to 500 ps (``set_max_delay -ignore_clock_latency``) and removes
its hold check. The chip's SDC must treat the two pins the same way.

The minimum lengths at the pin are those of the Rigaudon-LTA interface note, section "Resets", under
"Minimum lengths":

===================  =========================================
reset                minimum length at the pin
===================  =========================================
``rst_n``            4 ``clk`` cycles
``rst_csr_n``        8 ``clk`` cycles
both, at power-up    8 ``clk`` cycles each, overlapping by 4
===================  =========================================

The phase of ``csr_clk_phase`` is unknown after power-up until both resets have been asserted together,
so the chip asserts both together at power-up with ``clk`` running. While both are asserted, ``csr_clk``
runs at the ``clk`` rate with ``csr_clk_phase`` low and the register port takes no transfer. Later either
reset can be used alone, and the phase keeps toggling through it. The interconnect takes its own reset
from ``rst_csr_n`` through its own synchronizer, which the 8-cycle minimum of ``rst_csr_n`` allows for.

Port timing
-----------

Every budget is a port delay of the block's SDC, given in ps and not as a share of the period. It counts
from the mean ``clk`` arrival at the block's registers (``at_mean_arrival`` in the SDC), and for the
register port from the mean ``csr_clk`` arrival at the register flops. Before the clock tree this is a
plain delay on the clock. After it, each delay refers to the register whose clock arrives nearest the mean
(``-reference_pin``), so the outside share starts when the block's registers are clocked, not at the pin.
The inside share is the period less the outside one, and it carries the uncertainty and the register's
own setup. Every ``-min`` delay is 0, so the chip covers the hold time of its own capturing flops.

=================  =====  ===========  ==========  ==========  ====================
interface          edge   clock        in, func    out, func   inside, func
=================  =====  ===========  ==========  ==========  ====================
product input      west   ``clk``      613 ps      613 ps      330 ps
record output      east   ``clk``      425 ps      425 ps      518 ps
register port      south  ``csr_clk``  755 ps      755 ps      1,131 ps of 1,886 ps
``csr_clk_phase``  south  ``clk``                  613 ps      330 ps
scan in and out    north  ``clk``      613 ps      613 ps      330 ps
=================  =====  ===========  ==========  ==========  ====================

In ``func``, ``scan_en`` is held at 0 by case analysis and the chip must hold it low. The scan outputs
keep a budget in this mode because each ends a chain on a live flop. In ``shift`` every timed port,
``scan_en`` and ``csr_clk_phase`` included, has 4 ns in and out against ``clk`` at 10 ns, which leaves
6 ns inside.
In both modes every input is driven by ``BUFx2_ASAP7_75t_L`` and every output carries 5 fF. These are the
conditions of the block's sign-off, and a chip load above 5 fF is timed with the model's tables.

The cross-multiply array drives the products from its last adder and uses ``prod_ready``
combinationally in its stall logic, so its 613 ps cover that logic and the wire to the pin. The array is
placed against the west edge. Inside, every product input goes into its port flop and ``prod_ready``
comes from a flop at the pin, and sign-off holds every port register within 5% of the period (47.2 ps) of
the mean clock arrival. ``make views-check`` compares each budget with the model at SS, and the worst
margins on ``r12_vt`` are +96.0 ps for the product inputs (``prod_im[39]``), +119.5 ps for
``prod_ready``, +130.7 ps for ``rec_tready`` and +210.7 ps for the record outputs (``rec_tdata[91]``).

Scan
----

The block has eight scan chains of ASAP7 ``SDFH`` scan flops. ``scan_in[7:0]``, ``scan_out[7:0]`` and
``scan_en`` sit on the north edge. Every flop is on a chain, the two reset synchronizers included, and the
SRAM banks are not. After global placement ``flow/scripts/scan_stitch.tcl`` cuts the flops by x into eight
bands of equal count. Each chain runs south down its band and back north, so both ends lie near the
pins, and keeps the flops of one clock gate together. A synchronizer's second stage always follows its
first. Each scan input enters and each scan output leaves through a buffer just inside its pin, and the
handed-over netlist carries the stitched chains.

The stitch writes ``scan_chains.txt`` among the flow's reports, one line per chain: the word ``chain``,
its index, its length and its flop names in shift order from ``scan_in``. ``make views-check`` traces
every chain of the handed-over netlist from its input to its output and counts its flops. On ``r12_vt``
the chains hold 858, 859, 858, 859, 859, 858, 859 and 859 flops, 6,869 in all.

``SDFH`` has only a ``QN`` output, so every link inverts the shifted data. A bit taken in at ``scan_in``
leaves ``scan_out`` after as many shift cycles as the chain has flops, inverted when that count plus the
inverters on the links is odd. The test tool takes the polarity of each chain from the netlist.

To shift the chains:

- Run ``clk`` at the shift period (10 ns) before ``scan_en`` rises. ``scan_en`` is timed only in ``shift``
  and must not switch while ``clk`` runs at 943 ps.
- Raise ``scan_en``. It opens every clock gate through its test enable, the register clock gate included,
  and every chain then moves one bit per ``clk`` cycle.
- Hold ``rst_n`` and ``rst_csr_n`` high. Every reset is synchronous and acts through a flop's data input,
  so it has no effect while ``scan_en`` is high. The scan flush check shifts after both resets have been
  asserted and released.
- Afterwards every flop, the phase flop included, holds scan data and the banks' contents are unknown.
  Before functional use, lower ``scan_en``, return ``clk`` to 943 ps and assert both resets together as at
  power-up.

Each chain ends on a flop that reset initializes, so ``scan_out`` is known after reset in functional mode
and carries no unknown into the chip. Its level is the inverse of that flop's reset value, through
``QN``, and can be either. ``python3 checks/scan_flush/run.py --netlist NETLIST`` simulates a flush through
every chain of a netlist. It reports each chain's length, its link inverters and whether the pattern
arrives after exactly that many shift cycles, and it fails unless a passing chain runs through a clock
gate whose functional enable is low. In the start-up check on the placed netlist of ``r12_vt`` every
scan output is known from the third cycle after both resets. The check does not report which level each
one takes.

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the block's mesh (1.6 um wide, 16.2 um apart per rail on M8 and
M9), and the chip connects to them from above. We feed the grid in sign-off only at points that stand for
the chip's flip-chip bumps, not at every strap. Each rail's bumps sit on a 40 um square lattice, the VSS
lattice offset from the VDD lattice by half a pitch in x and y, so the array is made of staggered rows
20 um apart. Each bump has a 16 um landing pad, and the array is centred on the die.

``flow/power/feed_points.py`` reads the die and the M9 straps from a layout, places this array and puts a
feed point at both ends and the middle of every M9 strap of the bump's rail under its pad. It prints the
``[power]`` table of the sign-off configuration, which holds 36 points per rail from 12 VDD and 8 VSS
bumps. The drop depends on where the array falls (Rigaudon-LTA specification, section "Power feed"). If
the chip's bumps fall elsewhere on the block, the table is made again with ``--shift X Y`` or ``--pitch``
and the sign-off ``ir`` check is run again.

The static IR-drop limit is 3% per rail, 21 mV of the 0.70 V supply at the TT power corner. It is the
block's own share, counted from the bump points on M9 down to the cells. The drop in the package, the
bumps and the chip's supply network above M9 adds to it and must fit in the chip's own share. Inside the
block the drop in the sign-off of ``r12_vt`` is 2.56% (17.9 mV) on VDD, worst at
``g_lane[1].u_lane.u_pong``, and 2.54% (17.8 mV) on VSS, worst at ``g_lane[3].u_lane.u_pong``.

Sign-off counts each bank at its view's own clock-pin power plus the 2.5 mW that the locked limits add,
about 8.3 mW a bank (83.44 mW for the ten banks on ``r12_vt``), where the specification takes a bank as
2.5 mW. The bank view is a typical-only model, so the bank power and every figure built on it, the block
power and the IR drop among them, are estimates. The block takes 98.8 mW at TT on the testbench's
workload in the sign-off of ``r12_vt``, 83.4 mW of it in the banks.

Views and corners
-----------------

The views are those of layout ``r12_vt``, written from its routed database
(``build/flow/results/asap7/rigaudon_lta/r12``). ``make views`` writes them into ``build/views/``, and with
``VIEW_RESULTS`` set to the results folder of a finished run it takes them from that run and rebuilds
nothing. Each view's header names the run and the script that wrote it. ``make views-check`` reads every
view back in a session of its own. It compares the pins of the netlist, LEF, Liberty and GDS, traces the
scan chains, compares each model with the routed block at its corner (within 2 ps, or 3% on the
pessimistic side), checks the port budgets at SS and times the netlist with its SPEF and SDC in ``func``
at SS and FF and in ``shift`` at SS. It fails on any miss and counts a step that does not finish as one.

==================================  ==============================================  ======================
view                                content                                         corner and parasitics
==================================  ==============================================  ======================
``rigaudon_lta.gds``                final layout, banks as cells without layout     none
``rigaudon_lta.lef``                abstract, pins on their edges, supplies on M9,  none
                                    M1 to M9 blocked over the outline
``rigaudon_lta.v``                  final netlist with the scan chains and clock    none
                                    tree, physical-only cells left out
``rigaudon_lta_pg.v``               power netlist, every cell with VDD and VSS      none
``rigaudon_lta_SS.lib``, ``_TT``,   timing model in ``func``, clock tree included   the corner's cells,
``_FF``                                                                             OpenRCX
``rigaudon_lta_SS.spef``, ``_TT``,  OpenRCX extraction of the routed block          one extraction for
``_FF``                                                                             every corner
``rigaudon_lta_func.sdc``,          the block's constraints per mode, as in         written at SS
``_shift.sdc``                      sign-off
==================================  ==============================================  ======================

The cell libraries are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C) corners, and
each model is written in a session with only its corner's libraries loaded. The netlist holds cells of
three thresholds, ``_ASAP7_75t_L``, ``_ASAP7_75t_R`` (21,222 cells that the final stage moved from LVT for
power) and ``_ASAP7_75t_SL`` (70 cells), so a chip that times the block from its netlist loads all three
libraries at each corner. The kit has one set of
extraction rules, so each corner's SPEF is the same file. Sign-off times both modes at all three corners
with 5% OCV on cells and nets. The kit set-up scripts, the sign-off configuration and the RC correlation
and stage-margin records are handed over with the views. The worst slacks of ``r12_vt``, from its
sign-off (runs record "Threshold recovery on the routed database"), are:

======  ===========  ==========  ===========  ==========
corner  func setup   func hold   shift setup  shift hold
======  ===========  ==========  ===========  ==========
SS      +31.9 ps     +27.6 ps    +423.5 ps    +27.6 ps
TT      +126.7 ps    +16.0 ps    +449.8 ps    +16.0 ps
FF      +165.6 ps    +8.1 ps     +462.8 ps    +8.1 ps
======  ===========  ==========  ===========  ==========

Every path from or to a port has at least 2 ps of hold at SS and FF in both modes. The thinnest is
``prod_im[5]`` into lane 0's skid register, +14.67 ps in ``shift`` at FF (``make r12-check``).

Limits of the models
--------------------

- The banks have a typical view only, used at every corner. The SDC doubles the cell derate on them (10%
  early and late against 5%), and every timing or power figure that rests on a bank is an estimate. The
  model marks as an estimate every pin whose path starts or ends at a bank.
- The Liberty model covers ``func`` only, with ``scan_en`` at 0. Shift is timed with the netlist, its SPEF
  and the ``shift`` SDC.
- The model times the ``csr_*`` pins against ``clk`` and knows nothing of the register clock edges, so the
  chip adds the multicycle paths under "Clocks".
- The model includes the block's clock tree and must be timed with ``clk`` propagated. It carries no OCV
  derate and no uncertainty, which the chip adds. A chip that applies more than the block's 5% OCV
  re-times the block from its netlist and SPEF.
- Each output has one clock-to-output table, so its early arrival equals its late one. A hold check at a
  chip flop fed by a block output is optimistic with the model, and is made with the netlist and SPEF.
- The SDC was written at SS, and its port delays refer to register clock pins inside the block chosen at
  that corner. It serves with the netlist, not with the Liberty model alone.
- The banks have no layout in the kit, so the GDS holds them as empty cells.
- In the SPEF only drivers with an open output may be left without parasitics, and on ``r12_vt``
  no driver is. ``make views-check`` fails on any other.
- The IR drop and the power rest on the estimated bank power above.
- The model lumps each pin net onto the cell that drives it. ``make views-check`` finds every arc within
  its tolerance at SS, TT and FF on ``r12_vt``, whose pin nets carry at most 2.19 fF.

Four-lane derivative
--------------------

``rigaudon_lta_l4`` is the same block at four lanes, with eight SRAM banks, handed over as a hard block
of its own. Its LEF macro and its Liberty cell are both named ``rigaudon_lta_l4``. Its views are those of
the table under "Views and corners", named after its top, and ``make l4-views`` writes them into the
derivative's own views folder (``build/views_l4/``) from its routed database. Its die measures 95.06 x
131.48 um (12,499 um\ :sup:`2`), 1.4 times taller than wide.

=====  ====  ==========================================================================================
edge   pins  ports
=====  ====  ==========================================================================================
north  20    ``clk``, ``rst_n``, ``rst_csr_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
west   162   ``prod_valid[3:0]``, ``prod_re[51:0]``, ``prod_im[51:0]``, ``prod_weight[15:0]``,
             ``prod_addr[35:0]`` lane by lane, lane 0 at the north, with ``prod_tag`` and
             ``prod_ready`` between lanes 1 and 2
east   131   ``rec_tvalid``, ``rec_tdata[127:0]``, ``rec_tlast``, ``rec_tready``
south  99    AXI4-Lite ``csr_*`` (8-bit addresses, 32-bit data) and ``csr_clk_phase``
top    2     ``VDD`` and ``VSS``, the M9 straps of the block's mesh
=====  ====  ==========================================================================================

Its netlist holds LVT and SLVT cells only: the threshold step of the five-lane block's final stage is not
part of the derivative's flow. Clocks, resets and their minimum lengths, port budgets, scan and modes are
those of the five-lane block, and the chip's SDC takes the same multicycle paths and reset-pin
constraints with ``u_lta`` standing for the derivative's instance. Names inside the block carry the
prefix ``u_core.`` of the wrapper's instance.

The power feed follows the same bump array (40 um lattice per rail, VSS offset by half a pitch, 16 um
pads, centred on the die). On this die it gives 8 VDD and 8 VSS bumps. The derivative's mesh has a second
set of M7, M8 and M9 straps halfway between the five-lane block's (M8 and M9 straps 8.1 um apart per
rail), and the ``[power]`` table of its sign-off configuration holds 48 feed points per rail, made by
``flow/power/feed_points.py`` from its own floorplan.

At its boundary the derivative differs from the five-lane block in these points.

==================================  ==================================  ==================================
item                                ``rigaudon_lta``                    ``rigaudon_lta_l4``
==================================  ==================================  ==================================
lanes, banks                        5, 10                               4, 8
cell address (``prod_addr`` lane)   10 bits, lane in 9:7                9 bits, lane in 8:7
``rec_tdata[89]``                   top bit of the lane field           always 0
``STATUS`` bits 11:8                5                                   4
``PRODUCTS[i]``                     0x20 to 0x30                        0x20 to 0x2C, 0x30 answers SLVERR
west pins                           207                                 162
die                                 101.144 x 140.002 um                95.06 x 131.48 um
bumps per rail, VDD and VSS         12 and 8                            8 and 8
==================================  ==================================  ==================================

On run ``l4_held`` (runs record "Held slots and lane enables") the derivative signed off at +34.7 ps of
setup at SS and +4.9 ps of hold at FF, with every port path at +5.44 ps of hold or more and no ECO edit,
and 79.7 mW at TT (66.7 mW of it in the banks, an estimate) and 2.07% on VDD and 1.89% on VSS of static drop inside the
block. Its timing
model was within tolerance of the block on every arc at SS, TT and FF. Its mean insertion delay and the
largest offset of a port register from it (``func``) are:

========  ======================  ==================================
corner    mean ``clk`` arrival    largest port register offset
========  ======================  ==================================
SS        302.0 ps                21.0 ps (limit 47.2 ps)
TT        226.0 ps                15.4 ps
FF        182.6 ps                12.4 ps
========  ======================  ==================================

Revisions A0 and A1 of the derivative
-------------------------------------

``rigaudon_lta_l4`` is handed over in two revisions built from one set of base masks. Revision A0 is the
derivative with 58 groups of spare cells in its rows (specification, section "Spare cells"). Revision A1
is A0 with one functional change made in metal alone. Both keep the derivative's name, ports, pins, die,
clocks, modes and port budgets, so a chip built for one takes the other with no change to its floorplan,
SDC or power feed. A1's LEF equals A0's.

==========  ======================================================  =========================================
revision    function                                                masks
==========  ======================================================  =========================================
A0          as the derivative: a zero-count record has +0 in its    all masks
            real and imaginary fields
A1          a zero-count record has the quiet NaN ``0x7FC00000``    M1 to M5 and V1 to V4 may differ from A0;
            in both fields; the flag (bit 90) and the counters are  the base layers, V5, and M6 to M9 with V6
            unchanged, and a zero sum with a nonzero count stays    to V8 are A0's
            +0
==========  ======================================================  =========================================

A receiver that reads the zero-count flag before it uses the fields sees no difference between the two.
One that averages the fields without the flag gets NaN from A1 where A0 gave 0 (interface note,
"Zero-count records").

A0's views are written by ``make l4a0-views`` into ``build/views_l4a0/`` and A1's by ``make l4a1-views``
into ``build/views_l4a1/``, with the same file names as the derivative's. The spare gates' open outputs
appear in the SPEF as drivers without parasitics. The spare flops are in the scan chains, which hold 800
flops each in both revisions, so the chip's scan patterns must be made from the revision's own netlist.
