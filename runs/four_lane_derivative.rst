Four-lane derivative
====================

The derivative ``rigaudon_lta_l4`` is the frozen RTL at four lanes, built by release 1.2's flow into its
own outline (specification, section "Four-lane derivative"). This record covers its first flow run, the
fixes that followed, the first release build of both products, the port-register gates that followed it,
the release build of both products with them, the port-hold reference that its port-hold step missed,
and the second release build with that fixed.

First run
---------

``l4_run1`` built the derivative from sources a7c699a (flow through GDS on 6 threads, 1 h 10 min) with
release 1.2's flow settings, margin record and per-layer RC. The floorplan rule chose two rows of lane
blocks from the measured core:

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 95.123 131.572 ) um
   [INFO IFP-0101] Core BBox: (  2.052  2.160 ) ( 93.096 129.330 ) um
   [INFO FLW-0926] lane 0: 300.3 um2 of logic, block at (5.130, 95.712)
   [INFO FLW-0926] lane 1: 295.1 um2 of logic, block at (44.712, 95.712)
   [INFO FLW-0926] lane 2: 290.8 um2 of logic, block at (5.130, 2.160)
   [INFO FLW-0926] lane 3: 290.8 um2 of logic, block at (44.712, 2.160)
   [INFO FLW-0927] lane blocks: two_rows, channel 18.90 um, west strip 3.03 um, core 91.04 x 127.17 um

.. image:: placed_l4.png
   :width: 45%

At placement the flow read +99.8 ps of setup after its repair at the 95 ps margin, with 6,802 um2 of
cells and banks (59%). The floorplan check and the flow check had no miss. Global routing had no overflow
(M3 39%, M2 33%, M4 and M5 13%), and the detailed router ended with no violation. The flow's own final
report gave +31.8 ps of setup at SS and +3.3 ps of hold at FF.

``signoff run signoff/rigaudon_lta_l4.toml`` on that layout gave SIGNOFF FAIL on three checks:

.. code-block:: text

   fail hold/func/SS: -0.00198 ns (at least 0), scan_in[0] to u_core.counts[205]$_SDFFCE_PN0P_/SI
   fail hold/shift/SS: -0.002226 ns (at least 0), scan_in[0] to u_core.counts[205]$_SDFFCE_PN0P_/SI
   fail drop/VDD: 6.0767 % (at most 3), 42.5 mV at u_core.g_lane[0].u_lane.u_pong.u_macro (9.31, 112.656)
   fail drop/VSS: 5.6957 % (at most 3), 39.9 mV at u_core.g_lane[1].u_lane.u_ping.u_macro (76.156, 112.272)
   error run: runs/signoff.csv has no row for rigaudon_lta_l4: run once with --record, and commit it

The own checks gave 8 of 9, with the RC correlation failing on M5 (+10.5% signed mean over 371 nets), and
the port registers stood 41.8 ps from the mean at SS (``g_lane[1].u_lane.fetch_re[12]``), over the 40 ps
target.

Causes and fixes
~~~~~~~~~~~~~~~~

- IR drop. The die is 95.1 um wide, so at the 40 um bump pitch the array centred on the die lands two bump
  columns per rail on the M9 straps, where the 101.4 um five-lane die lands three. The west VDD column
  falls 2.4 um outside the die, and its pads miss the first VDD strap by 0.3 um, so the lane 0 banks are
  fed from 30 um away. Moving the array to give three columns per rail still read 3.1% on VDD and 3.5% on
  VSS (``signoff --only ir`` with the table made by ``feed_points.py --shift 17.8 0``), so the grid itself
  is short as well. A study of our own with OpenROAD's grid analysis on placed layouts (uniform logic
  power, 8.3 mW a bank) compared the grids: a second set of M7 straps alone cut the worst VDD drop by 14%,
  and a second set of M7, M8 and M9 straps cut it by 66%. The derivative takes the second set of all three
  (``flow/l4/power_grid.tcl``, on top of the release grid). M7 carries 0.2% of the signal wiring, so the
  extra straps cost no routing.
- RC correlation. The per-layer RC was fitted on a five-lane run. The derivative's M5 nets are longer
  (the vertical runs between the north and south rows), and the estimate read 10.5% high there. The
  values were fitted again on ``l4_run1`` with ``flow/rc/fit_layer_rc.py`` into ``flow/l4/layer_rc.tcl``,
  which the product template copies into the derivative's platform. The fit left every layer's signed
  mean within 0.9% on that run, and within 5.4% on the half of the nets that it did not see (M7 aside,
  13 nets).
- Hold. Over the 401 port paths the flow's global-route estimate read hold 2.2 ps higher than sign-off on
  average (standard deviation 6.4 ps at SS), inside the 9 ps margin, but two long port nets read 23 ps
  (``scan_in[0]``) and 28 ps (``prod_valid[3]``) high. ``scan_in[0]`` feeds a counter flop clocked 61 ps
  after the mean, and the path missed by 2 ps at SS. Such outliers are mended after routing by the
  derivative's ECO stage, which times every port path with the extracted parasitics at SS and FF in both
  modes and adds hold cells where one is under 2 ps.
- Stage margins. The clock-tree stage read 34.8 ps optimistic against release 1.2's 10 ps margin,
  leaving 24.8 ps against the 25 ps bar. The derivative's margin record takes 35 ps with that basis.
  The tree stage's recovery floor is 63 ps, so the raised margin changes no repair there.

==================================  ========================  ==========
figure                              l4_run1                   limit
==================================  ========================  ==========
setup, func, SS                     +31.8 ps                  +21.9 ps
hold, worst (SS)                    -2.2 ps                   0
static IR drop, VDD / VSS           6.08 / 5.70%              3%
RC correlation, worst layer         M5 +10.5%                 10%
stage margins (place, tree, grt)    +16.0, +24.8, -35.6 ps    25 ps
port registers from the mean, SS    41.8 ps                   40 ps
cell area                           4,969 um2                 
block power at TT                   79.8 mW                   
==================================  ========================  ==========

The ECO stage on the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make l4-eco`` was first run on ``l4_run1``'s routed database. Its plan held one edit:

.. code-block:: text

   hold scan_in[0] u_core.counts[205]$_SDFFCE_PN0P_/SI  # -2.23 ps, shift SS
   plan: PASS 0 port buffers to move, 1 hold cells to add, 0 released nets to reroute

The router reported no violation, but ``signoff run ... --only slack,routing,drc,lvs,placement,electrical``
on the result failed routing and DRC on one marker, a corner-spacing conflict on M3 between the new net
and a held one (``eco_hold_scan_in_0__net5120`` and ``net1720`` at 70.80, 85.76 um). With ``net1720``
rerouted as well the same run passed those six checks, and port hold rose to +15.6 ps (func, SS) and
+15.4 ps (shift, SS), with setup unchanged at +31.8 ps. The stage now checks the routed result around
the touched nets with ``drt::check_drc`` and reroutes each held net in conflict in a further round. Run by
hand on ``l4_run1`` with the stage's commands, the first round found ``net1720`` and the second round
routed three nets with no marker left:

.. code-block:: text

   eco conflicts: 1 markers with a touched net, 1 held nets to reroute: net1720
   eco: round 1, 3 nets routed, 0 violations
   eco conflicts: 0 markers with a touched net, 0 held nets to reroute:

First release run
-----------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of 1ba6b14 with an empty ``build/``, from
13:01 to 14:53 on this machine. It built release 1.2 on 8 threads and the derivative on 6, side by side,
and then signed both off side by side. Its exit status was 2 only because of release 1.2's known
hold-buffer miss in ``make r12-check``.

Release 1.2 came out as released: its ``6_final.def`` is byte for byte the one of the release build
(SHA-256 3b19d9ef...), and its sign-off figures are those of its rows in ``runs/signoff.csv``, which the
run left unchanged. A rebuild of release 1.2 alone from 2422be3, the first commit with the product
template and the margin-record variable, had given the same DEF.

The derivative's ECO stage found no port path to mend:

.. code-block:: text

   l4-eco: the plan holds no edit, so the flow's routed database is taken over unchanged

.. code-block:: text

   SIGNOFF PASS rigaudon_lta_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rigaudon_lta-r12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   port_hold: PASS every port path has at least 2 ps of hold (worst 6.78 ps), every pin net within 3.4 fF, block slacks within 1 ps of sign-off
   checks: 9 of 9 passed (rigaudon_lta_l4, layout .../rigaudon_lta_l4/eco/6_final.odb)
   views-check: PASS

=========================================  =========================  ===========================
figure (sign-off unless named)             ``l4_run1``                ``l4_release``
=========================================  =========================  ===========================
setup, func, SS / TT / FF                  +31.8 / +122.2 / +165.7    +39.1 / +152.8 / +190.8
setup, shift, SS                           +425.4 ps                  +431.9 ps
hold, func, SS / TT / FF                   -2.0 / +3.2 / +3.2         +19.5 / +13.7 / +5.6
hold, shift, SS / TT / FF                  -2.2 / +2.7 / +2.9         +18.7 / +13.7 / +5.6
static IR drop, VDD / VSS                  6.08 / 5.70%               2.12 / 1.82%
port registers from the mean, SS           41.8 ps                    45.9 ps
port hold, worst (``make l4-check``)       -2.23 ps                   +6.78 ps (``scan_in[2]``, FF)
largest pin net                            2.02 fF                    1.96 fF (``csr_wdata[5]``)
RC correlation, signed mean M2 to M6       -7.2% to +10.5%            -2.2% to +2.1%
stage margins (place, tree, grt)           +16.0, +24.8, -35.6        +3.5, -14.9, -41.6 ps
cell area                                  4,969.1 um2                4,958.4 um2
placed cells                               not recorded               32,610
block power at TT                          79.8 mW                    79.9 mW
leakage at TT                              1.079 mW                   1.078 mW
clock-pin slew at TT                       35.7 ps                    37.5 ps
=========================================  =========================  ===========================

The margin record's basis for the clock tree (34.8 ps measured on ``l4_run1``) did not repeat: with
the refitted RC the tree stage read 20.1 ps optimistic on the release run (10.6 ps standard deviation),
so the 35 ps margin is 14.9 ps pessimistic there. It changes no repair, as the tree stage's recovery
floor is 63 ps.

Hold buffers by class (``flow/reports/hold_buffer_classes.tcl``), and the logic power split at TT
(``make l4-survey``, ``make survey``), on the two products of the release run:

====================================  =====================  =====================
class                                 ``rigaudon_lta_l4``    ``rigaudon_lta``
====================================  =====================  =====================
scan hold buffers                     158                    157
macro hold buffers                    160                    17
port hold buffers                     319                    595
functional hold buffers               1,961                  1,302
all hold buffers                      2,598, 189.5 um2       2,071, 150.9 um2
clock tree, mW                        4.573                  5.325
clock gates, mW                       0.096                  0.110
register clock pins, mW               3.589                  4.403
registers less clock pins, mW         2.002                  2.442
combinational logic, mW               2.250                  2.791
hold buffers, mW                      0.510                  0.385
port buffers, mW                      0.114                  0.090
logic, mW                             13.134                 15.548
banks, mW                             46.732                 58.437
====================================  =====================  =====================

The derivative has no hold-buffer goal. Its macro class is larger than release 1.2's (160 against 17),
and its port class smaller (319 against 595, with 162 west pins against 207).

At the release commit (2e657d5, "Release 1.3") ``signoff run ... --release`` on the same build gave:

.. code-block:: text

   SIGNOFF PASS rigaudon_lta_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rigaudon_lta-r12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``.ci/run`` on a fresh clone of that commit, with an empty home folder, gave ``16 passed, 0 failed`` in
12 minutes, while the two release checks ran beside it.

Not run in this record: the gated-transfer skew study of release 1.2 on the derivative, and
``make signoff-1.1``, whose inputs the release-input check holds to release 1.1.

Port-register gates
-------------------

The first release run passed sign-off but missed the derivative's goal for port registers (40 ps from
the mean clock arrival at SS; sign-off's bar is 47.2 ps). Sign-off's ``clocks`` item
``port_skew/func/SS/clk`` read 45.9 ps at ``u_core.u_control.skid_tag``, and
``flow/r12/scripts/gate_skew.tcl`` on that layout at SS (extracted parasitics) gave the cause:

.. code-block:: text

   mean register arrival clk 313.5 ps, csr_clk 296.4 ps
   interface  clock     count  below_ps  above_ps worst register
   product    clk         327     -45.9      12.9 u_core.u_control.skid_tag$_DFFE_PP_ -45.9
   record     clk         126     -16.5      13.7 rec_tdata[3]$_DFFE_PP_ -16.5
   scan       clk          16     -16.0      36.7 u_core.g_lane[1].u_lane.fetch_re[11]$_DFFE_PP_ +36.7

   gates 78, sink-mean latency min 271.4 mean 317.5 max 356.0 spread 84.7 sigma 18.6 ps

Of the 327 product port registers, 322 sit behind two clock gates (``_47265_``, the input registers of
all four lanes, and ``_47271_``, their skid registers), 161 registers each, 36 to 46 ps ahead of the
mean. Their clock pins are fed straight from a leaf of the tree (162.5 ps), while the tree builder put
up to four ``delaybuf`` buffers ahead of other gates. The subtree below each of the two gates spans
both rows of lane blocks, and the tree builder's estimate of it fell about 40 ps short. At the other end,
gates behind those delay chains came out late: the first run's worst port register was a scan-chain
end on such a gate (``g_lane[1].u_lane.fetch_re[12]``, +41.8 ps).

The tree stage now runs ``flow/r12/scripts/port_gates.tcl`` after the tree and before timing repair
(specification, "Four-lane derivative", "Port-register gates"). ``l4_gates`` ran it from the tree stage
on ``l4_release``'s placement (sources 5050418, 6 threads), through GDS:

.. code-block:: text

   [INFO FLW-0986] port gates: 457 port registers of clk on 12 gates, allowance 20 ps at slow
   [INFO FLW-0990] port gates: _47245_, 2 port registers, +31.2 to +32.6 ps from the mean before, +6.9 to +8.3 after, 1 delay buffers of the tree builder skipped
   [INFO FLW-0990] port gates: _47258_, 1 port registers, +40.4 to +40.4 ps from the mean before, +13.3 to +13.3 after, 1 delay buffers of the tree builder skipped
   [INFO FLW-0990] port gates: _47265_, 161 port registers, -42.1 to -36.6 ps from the mean before, -4.0 to +1.5 after, 2 x BUFx2_ASAP7_75t_L added
   [INFO FLW-0990] port gates: _47271_, 161 port registers, -45.1 to -35.9 ps from the mean before, -6.8 to +2.4 after, 2 x BUFx2_ASAP7_75t_L added
   [INFO FLW-0990] port gates: _47283_, 1 port registers, +21.0 to +21.0 ps from the mean before, +21.0 to +21.0 after, 0 delay buffers of the tree builder skipped
   [WARNING FLW-0989] port gates: _47283_ stays outside the allowance (u_core.counts[221]$_SDFFCE_PN0P_)

One ``BUFx2`` added about 19 ps at SS, so each product gate took two, and one delay buffer of the tree
builder's chains took about 25 ps off each late gate. ``_47283_`` has no delay chain ahead of it and
stayed at +21.0 ps. The tree stage read the same setup as ``l4_release`` (+65.6 ps after its repair,
+62.9 ps after recovery) and -25.9 ps of hold before the global-route repair against -48.3 ps. That
repair added 1,475 hold buffers and the port and crossing step 672 more, 2,147 in all against
``l4_release``'s 2,598 (2,217 and 381): the delayed input and skid registers need fewer buffers on the
transfers that they launch, and the product inputs need more.

Sign-off on ``l4_gates`` (its flow results taken as the ECO's, run with ``-j 4``) failed ``grid`` and
``ir`` only, on the supply pins of the four added buffers, which ``global_connect`` had passed over
because the step marks them dont-touch. The step now joins them first (5e88a0c). Its other figures:

.. code-block:: text

   port_skew/func/SS/clk    0.025556 ns (at most 0.04715), u_core.counts[221]$_SDFFCE_PN0P_/CLK at 0.3369, mean 0.3114
   port_skew/func/TT/clk    0.016903 ns (at most 0.04715), u_core.counts[221]$_SDFFCE_PN0P_/CLK
   port_skew/func/FF/clk    0.012198 ns (at most 0.04715), u_core.counts[221]$_SDFFCE_PN0P_/CLK
   port_skew/shift/SS/clk   0.049455 ns (at most 0.5), u_core.g_lane[1].u_lane.history_data[7]$_DFFE_PP_/CLK

In ``shift`` the scan enable reaches every register, so all 6,276 count as port registers there, against
a bar of 500 ps (5% of the 10 ns shift period); sign-off's figure ``port_skew_ns`` is the largest item
of both modes. The goal of 40 ps is read from the ``func`` item at SS, as it was for release 1.2
(34.6 ps there, with 43.6 ps in ``shift``).

===========================================  =======================  ========================
figure (sign-off unless named)               ``l4_release``           ``l4_gates``
===========================================  =======================  ========================
port registers from the mean, func SS        45.9 ps (early)          25.6 ps (late)
product port registers (``gate_skew``)       -45.9 to +12.9 ps        -7.5 to +14.2 ps
record port registers (``gate_skew``)        -16.5 to +13.7 ps        -19.5 to +15.1 ps
scan port registers (``gate_skew``)          -16.0 to +36.7 ps        -18.3 to +25.6 ps
setup, func, SS / TT / FF                    +39.1 / +152.8 / +190.8  +33.8 / +119.1 / +162.9
hold, func, SS / TT / FF                     +19.5 / +13.7 / +5.6     +18.9 / +7.7 / +1.9
hold, shift, FF                              +5.6 ps                  +1.7 ps (``rec_tready``)
hold buffers: scan, macro, port, functional  158, 160, 319, 1,961     148, 60, 616, 1,323
all hold buffers                             2,598                    2,147
cell area                                    4,958.4 um2              4,925.6 um2
block power at TT                            79.9 mW                  79.8 mW
clock-pin slew at TT                         37.5 ps                  37.6 ps
===========================================  =======================  ========================

The worst hold on ``l4_gates`` is a port path, ``rec_tready`` to ``rec_tvalid``: +1.9 ps in ``func`` and
+1.7 ps in ``shift`` at FF, against +12.8 ps on ``l4_release``. The registers' clock moved by 2 ps; the
rest is the path itself, which the port-hold step repaired to its 11 ps target on the global-route
estimate. That is the estimate's tail that the post-route ECO stage exists for: its plan adds a hold
cell on a port path under 2.5 ps. ``l4_gates`` was not taken through the ECO stage.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran again from a clean checkout of d96898b with an empty
``build/``, from 17:42 to 19:39 on this machine, release 1.2 on 8 threads and the derivative on 6, side
by side. Its exit status was 2 only because of release 1.2's known hold-buffer miss in ``make r12-check``.
The run is ``l4_final`` for the derivative. Its placement is ``l4_release``'s (the same ``3_place.odb``),
and its tree stage printed the same port-gate lines as ``l4_gates``.

Release 1.2 came out as released again: its ``6_final.def`` is byte for byte the released one (SHA-256
3b19d9ef...), so the port-gate hook and the bank-gate table added to ``flow/r12/scripts/post_cts.tcl``
change nothing where no allowance is set, and its rows in ``runs/signoff.csv`` are unchanged.

The derivative's ECO stage ran its first edit through ``make``, on the port path that ``l4_gates``
showed:

.. code-block:: text

   hold rec_tready rec_tvalid$_SDFFCE_PN0P_/D  # 1.67 ps, shift FF
   hold rec_tready eco_hold_rec_tready4510 BUFx2_ASAP7_75t_L before rec_tvalid$_SDFFCE_PN0P_/D, 349 fillers cleared
   eco: 189 nets held near the touched ones as special wires
   eco: round 1, 2 nets routed, 0 violations
   eco conflicts: 0 markers with a touched net, 0 held nets to reroute:

.. code-block:: text

   SIGNOFF PASS rigaudon_lta_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rigaudon_lta-r12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   port_skew/func/SS/clk 0.025556 ns (at most 0.04715), u_core.counts[221]$_SDFFCE_PN0P_/CLK at 0.3369, mean 0.3114
   port_hold: PASS every port path has at least 2 ps of hold (worst 5.02 ps), every pin net within 3.4 fF, block slacks within 1 ps of sign-off
   checks: 9 of 9 passed (rigaudon_lta_l4, layout .../rigaudon_lta_l4/eco/6_final.odb)
   views-check: PASS

===========================================  =========================  ===========================
figure (sign-off unless named)               ``l4_release``             ``l4_final``
===========================================  =========================  ===========================
setup, func, SS / TT / FF                    +39.1 / +152.8 / +190.8    +33.8 / +119.1 / +162.9
setup, shift, SS                             +431.9 ps                  +436.2 ps
hold, func, SS / TT / FF                     +19.5 / +13.7 / +5.6       +22.5 / +13.8 / +5.3
hold, shift, SS / TT / FF                    +18.7 / +13.7 / +5.6       +21.8 / +13.8 / +5.0
port registers from the mean, func SS        45.9 ps                    25.6 ps (``counts[221]``)
port registers from the mean, func TT / FF   not recorded               16.9 / 12.2 ps
port hold before the ECO stage               +6.78 ps                   +1.67 ps (``rec_tready``, shift FF)
port hold after it (``make l4-check``)       +6.78 ps, no edit          +5.02 ps (``rec_tready``, shift FF)
largest pin net                              1.96 fF                    1.96 fF (``csr_wdata[5]``)
static IR drop, VDD / VSS                    2.12 / 1.82%               2.12 / 1.82%
RC correlation, signed mean M2 to M6         -2.2% to +2.1%             -2.6% to +0.9%
stage margins (place, tree, grt)             +3.5, -14.9, -41.6 ps      +10.6, -1.4, -40.4 ps
cell area                                    4,958.4 um2                4,925.6 um2
placed cells                                 32,610                     32,163
block power at TT                            79.9 mW                    79.8 mW
leakage at TT                                1.078 mW                   1.078 mW
clock-pin slew at TT                         37.5 ps                    37.6 ps
SLVT share                                   0.14%                      0.14%
timing model, worst arc (views-check)        -0.86 ps hold              -0.87 ps hold (``csr_rready``, SS)
===========================================  =========================  ===========================

The tree stage read 33.6 ps optimistic on the release run (27.3 ps standard deviation), close to the
34.8 ps on which the margin record's 35 ps rests. The margin of 40 ps at global route is 40.4 ps
pessimistic; it is the release 1.2 setting and changes no repair, since the stage's recovery floor is
46.5 ps.

Hold buffers by class and the logic power split at TT (``make l4-survey``) on ``l4_final``, with release
1.2 from the same run:

====================================  =====================  =====================
class                                 ``rigaudon_lta_l4``    ``rigaudon_lta``
====================================  =====================  =====================
scan hold buffers                     148                    157
macro hold buffers                    60                     17
port hold buffers                     616                    595
functional hold buffers               1,323                  1,302
all hold buffers                      2,147, 156.5 um2       2,071, 150.9 um2
clock tree, mW                        4.573                  5.325
clock gates, mW                       0.096                  0.110
register clock pins, mW               3.589                  4.403
registers less clock pins, mW         2.011                  2.442
combinational logic, mW               2.290                  2.791
hold buffers, mW                      0.425                  0.385
port buffers, mW                      0.088                  0.090
logic, mW                             13.071                 15.548
banks, mW                             46.731                 58.437
====================================  =====================  =====================

The derivative has no hold-buffer goal. The port-gate step moved 297 buffers into the port class and
took 638 out of the functional class and 100 out of the macro class; the hold-buffer count is the ECO's
one cell above the flow's 2,147 (the class table counts buffers that ``repair_timing`` or the port-hold
step named, and the ECO's hold cell is named ``eco_hold_*``).

At the release commit (8957a84, "Release 1.3") ``signoff run ... --release`` on the same build gave:

.. code-block:: text

   SIGNOFF PASS rigaudon_lta_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rigaudon_lta-r12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record 17 of 17 and 18 of 18. ``.ci/run`` on a fresh clone of that commit, with an empty home
folder, gave ``16 passed, 0 failed`` in about 10 minutes.

``make signoff-1.1`` ran from a clean checkout of 8c9db76 on 8 threads (15:25 to 17:15): SIGNOFF PASS
for ``rigaudon_lta`` (28 checks) and ``rigaudon_lta-eco`` (29), ``make eco-check`` PASS (port hold worst
2.75 ps, as recorded for release 1.1), the own checks 9 of 9 on the ECO's layout, and ``make
views-check`` PASS on its views. The views of the flow's layout before the ECO failed with 22 misses, as
in the runs record "Hand-off views".

Port-hold reference
-------------------

On ``l4_final`` the flow's port-hold step had repaired ``rec_tready`` into ``rec_tvalid`` to its 11 ps
target on the global-route estimate, and the routed layout read 1.67 ps at sign-off (``shift``, FF). The
step's timing script (``flow/r12/scripts/corner_hold_timing.tcl``) and ``eco/port_timing.tcl``, which
agrees with sign-off within 1 ps, were run on ``l4_final``'s own databases, one mode and one corner per
session: its ``5_1_grt.odb`` on the global-route estimate, and its ``6_final.odb`` with its
``6_final.spef``.

- With the SPEF in place of the estimate, the step's script read 7.56 ps for that path where
  ``eco/port_timing.tcl`` read 1.67 ps. The two scripts differ in one respect: the step read the SDC
  before its parasitics, ``eco/port_timing.tcl`` after them.
- The SDC's port delays refer to the register clock pin at the mean clock arrival, which the SDC
  measures as it is read. Read before the parasitics, that mean is a tree's without wires. With the
  SDC read after them, the step's script gave every port path the slack of ``eco/port_timing.tcl`` to
  the hundredth of a picosecond.
- The step's reference stood later than sign-off's on ``clk``, so that every input of ``clk`` read more
  hold in the step than at sign-off, and every output less, by the same amount:

  =============  =============================  ==========================
  mode, corner   on the global-route estimate   on the routed layout
  =============  =============================  ==========================
  ``func``, FF   4.9 ps                         5.6 ps
  ``shift``, FF  6.5 ps                         5.9 ps
  ``func``, SS   10.9 ps                        11.7 ps
  ``shift``, SS  11.1 ps                        12.7 ps
  =============  =============================  ==========================

  The ``csr_clk`` reference of the register port moved by 1.2 ps or less in ``func``.
- With the reference right on both, the estimate itself was close: the global-route slack less the routed
  slack of the 537 port endpoints under 40 ps at FF in ``func`` had a mean of -0.4 ps and a standard
  deviation of 2.3 ps. Of the endpoints under 15 ps, the largest such gap was 5.0 ps (``rec_tready`` into
  ``u_core.slice_full``), within the step's 9 ps margin.
- On ``l4_final``'s ``5_1_grt.odb`` with the right reference, 67 port endpoints on 65 ports were under
  the step's 11 ps target, the worst ``rec_tvalid`` at 6.19 ps (``shift``, FF).

The step now reads the SDC after the estimate where ``HOLD_ESTIMATE_FIRST`` is set, which the
derivative's configuration does (d718b12). Release 1.2 keeps the old order, so that its layout stays the
released one; its port paths meet the floor at sign-off with no ECO edit.

A trial, ``l4_hold_trial``, built the global-route stage onward again from ``l4_final``'s tree-stage
database (byte for byte the one of the next release run) in a scratch clone with that change, and routed
it on 4 threads. Its port-hold step took four rounds, as before, and 752 hold buffers (672 on
``l4_final``). On its routed layout, with the step's script reading the SDC after the routed SPEF, the
worst port path read +9.45 ps (``scan_in[5]``, ``shift``, FF) and ``rec_tready`` into ``rec_tvalid``
+10.37 ps. The global-route slack less the routed slack of port endpoints under 40 ps at FF had a mean
of -0.4 ps and a standard deviation of 2.4 ps in ``func`` (521 endpoints), and 4.9 ps at most on an
endpoint under 15 ps.

The stage sessions of the flow read the SDC as they load the database, before any estimate, so their
setup repair of port paths also refers to a mean without wires (about 11 ps later at SS on the
derivative's layout). That makes the inputs' setup pessimistic and the outputs' optimistic in the flow;
sign-off's setup of every port path passed on both products, and this was not measured further.

Second release run
------------------

``make signoff SIGNOFF_ARGS=--record`` ran again from a clean checkout of e18c84f with an empty
``build/``, from 20:43 to 22:37 on this machine, release 1.2 on 8 threads and the derivative on 6, side
by side. Its exit status was 2 only because of release 1.2's known hold-buffer miss in ``make
r12-check``. The run is ``l4_ref`` for the derivative. Its placement and tree-stage databases are
``l4_final``'s, byte for byte; its port-hold step printed the same rounds as ``l4_hold_trial``.

Release 1.2 came out as released again: its ``6_final.def`` is byte for byte the released one (SHA-256
3b19d9ef...), so the changed port-hold script keeps release 1.2's order where ``HOLD_ESTIMATE_FIRST`` is
unset, and its rows in ``runs/signoff.csv`` are unchanged.

The derivative's ECO stage found no port path to mend:

.. code-block:: text

   plan: PASS 0 port buffers to move, 0 hold cells to add, 0 released nets to reroute
   l4-eco: the plan holds no edit, so the flow's routed database is taken over unchanged
   SIGNOFF PASS rigaudon_lta_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rigaudon_lta-r12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   port_hold: PASS every port path has at least 2 ps of hold (worst 9.45 ps), every pin net within 3.4 fF, block slacks within 1 ps of sign-off
   checks: 9 of 9 passed (rigaudon_lta_l4, layout .../rigaudon_lta_l4/eco/6_final.odb)
   views-check: PASS

===========================================  ==========================  ===========================
figure (sign-off unless named)               ``l4_final``                ``l4_ref``
===========================================  ==========================  ===========================
setup, func, SS / TT / FF                    +33.8 / +119.1 / +162.9     +35.6 / +122.1 / +164.9
setup, shift, SS / TT / FF                   +436.2 / +457.7 / +467.9    +435.6 / +457.4 / +467.8
hold, func, SS / TT / FF                     +22.5 / +13.8 / +5.3        +22.7 / +14.0 / +5.9
hold, shift, SS / TT / FF                    +21.8 / +13.8 / +5.0        +22.4 / +14.0 / +5.9
port registers from the mean, func SS        25.6 ps (``counts[221]``)   25.7 ps (``counts[221]``)
port registers from the mean, func TT / FF   16.9 / 12.2 ps              17.0 / 12.3 ps
port registers from the mean, shift SS       49.5 ps (bar 500 ps)        49.8 ps (bar 500 ps)
port hold before the ECO stage               +1.67 ps (``rec_tready``)   +9.45 ps (``scan_in[5]``, shift FF)
port hold after it (``make l4-check``)       +5.02 ps, one hold cell     +9.45 ps, no edit
``rec_tready`` into ``rec_tvalid``, FF       +1.67 ps (shift)            +10.37 ps (shift)
largest pin net                              1.96 fF                     1.95 fF (``csr_wdata[5]``)
static IR drop, VDD / VSS                    2.12 / 1.82%                2.12 / 1.82%
RC correlation, signed mean M2 to M6         -2.6% to +0.9%              -3.7% to +1.0%
stage margins (place, tree, grt)             +10.6, -1.4, -40.4 ps       +17.7, +7.7, -40.4 ps
cell area                                    4,925.6 um2                 4,931.4 um2
placed cells                                 32,163                      32,242
utilization, start / routed                  54.2 / 62.7%                54.2 / 62.7%
block power at TT                            79.8 mW                     79.8 mW
leakage at TT                                1.078 mW                    1.078 mW
clock-pin slew at TT                         37.6 ps                     38.2 ps
SLVT share                                   0.14%                       0.14%
timing model, worst arc (views-check)        -0.87 ps hold               -0.86 ps hold (``csr_bready``, SS)
product-input budget margin at SS            +83.2 ps                    +85.4 ps
===========================================  ==========================  ===========================

The stage margins compare each stage's estimate with sign-off on the final layout, so the tree and
placement figures moved with the routed result although those databases are the same; every one is
within its 25 ps.

Hold buffers by class and the logic power split at TT (``make l4-survey``) on ``l4_ref``, with release
1.2 from the same run (its figures equal its release run's):

====================================  =====================  =====================
class                                 ``rigaudon_lta_l4``    ``rigaudon_lta``
====================================  =====================  =====================
scan hold buffers                     153                    157
macro hold buffers                    60                     17
port hold buffers                     691                    595
functional hold buffers               1,323                  1,302
all hold buffers                      2,227 (162.4 um2)      2,071 (150.9 um2)
clock tree buffers, mW                4.572                  5.325
clock gates, mW                       0.096                  0.110
register clock pins, mW               3.589                  4.403
registers less clock pins, mW         2.011                  2.442
combinational logic, mW               2.290                  2.791
hold buffers, mW                      0.447                  0.385
port buffers, mW                      0.092                  0.090
logic, mW                             13.096                 15.548
banks, mW                             46.731                 58.437
====================================  =====================  =====================

The port-hold step added 80 buffers over ``l4_final`` (752 against 672), 75 of them in the port class
and 5 in the scan class; the functional and macro classes are unchanged.

At the release commit (13ac3d2, "Release 1.3") ``signoff run ... --release`` on the same build gave:

.. code-block:: text

   SIGNOFF PASS rigaudon_lta_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rigaudon_lta-r12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record 17 of 17 and 18 of 18. ``.ci/run`` on a fresh clone of that commit, with an empty home
folder, gave ``16 passed, 0 failed`` in 9 minutes. A first try of it with the whole environment emptied
failed ``csr_unit`` on its own guard (``FLOW_HOME must point at the flow installation``), since that
variable comes with the machine.

Checks that take the product
----------------------------

- Release inputs. ``tests/release_inputs.py`` replaced the release 1.1 input list, which failed on the
  added ``rtl/rigaudon_lta_l4.sv`` (``base_inputs: FAIL 59 files against 58 of release 1.1``). In a
  scratch clone the new step passed with unrelated files added, and failed on a line appended to
  ``rtl/lta_lane.sv`` (``changed: rtl/lta_lane.sv`` in both releases, ``release_inputs: FAIL, 2 of 94
  files differ``), on an edited ``flow/r12/scripts/recover_power.tcl``, on an edited
  ``flow/rc/stage_margins.toml`` and on a removed ``eco/plan.py``. Release 1.2's part is taken at
  8e00d17, whose only change to a release 1.2 input is the optional margin-record variable of
  ``flow/r12/scripts/stage_margin.tcl``.
- Own checks. ``checks/run_all.sh --preset r12`` on release 1.2's released database gave 9 of 9 with
  every log equal to its release run's, paths and the new top and lane notes aside. The derivative's
  call on the same folders gave 0 of 9, each check naming the mismatch (for example ``6_final.odb holds
  top rigaudon_lta, not rigaudon_lta_l4: it is not a database of the run under test``). Stages from
  another results folder with the same top, a stage newer than the layout and a netlist with another
  lane count each failed once as well.
- Views. ``make views-check`` on release 1.2's released database, with the views scripts that take the
  top's name, gave PASS and read-back files equal to the released ones.
- Testbench. With the lane count and top from bench defines, the ten five-lane runs printed the same
  output as before, and the five-lane sign-off function checks gave the recorded figures (5,000 and
  1,000 per 1,000 cycles, 30 of 30 and 20 of 20 mutants). At four lanes one control mutant survived (the
  skid valid bit of lane 0 loaded in every cycle). The held swaps of ``test=counters`` now drive each
  lane's valid inverted through the hold, and that mutant fails the run.
