Port buffers and the clock input
================================

The first routed block failed the sign-off's electrical check on five scan outputs, and its clock root
took a slow edge from the port. This run, built from synthesis to GDS by ``make final`` in a variant of
its own and then taken as the base, changed three things:

- The stitch puts a BUFx2 just inside each ``scan_out`` pin that has no port buffer, and one behind each
  ``scan_in`` pin, since port buffering runs before the chains exist.
- The post-CTS hook puts a BUFx12 just inside the ``clk`` pin, ahead of the tree's root buffer.
- Fill gets the SLVT twins of the platform's fillers.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 95 s
   PASS  clocks       13 of 13 items passed, 286 s
   clock pin slew at most 69.9 ps, slow corner, at g_lane[0].u_lane.u_pong.clock_buffer/Y
   FAIL  ir           1 of 2 items passed, 376 s
           fail drop/VDD: 3.1893 % (at most 3), 22.3 mV at g_lane[1].u_lane.u_pong.u_macro (48.838, 121.296)
   SIGNOFF FAIL rigaudon_lta (not signed off): 27 passed; failed: ir, record

Placement met by 71.5 ps, the tree by 45.6 ps (6,420 hold buffers), global routing by 25.6 ps with no
overflow, and detailed routing converged to no violation in seven iterations (39 minutes). The worst
setup path after extraction is the lane's accumulate loop, from the registered forward select
``g_lane[3].u_lane.take_write`` through the 64-bit AND-OR select, the 24-bit add and its saturation to
``accumulate_data[17]``. The select flop drives all 64 bits through an inverter and a BUFx3 (fanout 29),
which takes about 300 ps of the cycle. The worst hold path is ``prod_valid[0]`` into
``accept_event[0]`` (+1.0 ps).

=============================  ===============  ===============
figure (sign-off)              route_first      this run
=============================  ===============  ===============
setup WNS at SS (ps)           +34.9            +19.3
hold WNS at FF (ps)            +2.8             +1.0
port registers from mean (ps)  36.9             34.3 (47.2)
clock pin slew, TT (ps)        31.4             33.6 (60)
clock skew (ps)                88               80
IR drop, VDD                   2.0%             3.19% (3%)
DRC and router markers         0                0
cell area (um2)                5,622            5,598
utilization                    64.6%            64.4%
=============================  ===============  ===============

The IR figures differ mostly in their feed model. The first run was fed over all six supply pin shapes,
this one at the 36 bump points that the sign-off file now gives, so the drop at a bank far from a bump
rose above the limit. Each bank's 3.6 mA enters its M4 supply bars through only two 0.12 um M5 straps of
the core grid. A trial floorplan with the bank grid carrying its own M5 straps at a 1.08 um pitch, joined
to M6, put eight straps and 409 vias over each bank (two and 109 now). That grid was not routed, and its
drop and DRC were not measured, so the flow's grid is unchanged. The setup figures of the two runs differ
by placement noise, since no change touched the lane.
