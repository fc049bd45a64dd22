Four-lane derivative
====================

The derivative ``rigaudon_lta_l4`` is the frozen RTL at four lanes, built by release 1.2's flow into its
own outline (specification, section "Four-lane derivative"). This record covers its first flow run, the
fixes that followed, and the release build of both products.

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
