Clock tree and the register clock
=================================

The first clock tree of the five-lane placement was built with ``csr_clk`` defined on the divider's gate
output, as the SDC has it. The tree builder's latency balancer could not time the register clock's flops
from ``clk``, and then delayed the whole divider branch by fourteen buffers:

.. code-block:: text

   [WARNING CTS-0179] No paths found for pin csr_rdata\[15\]$_SDFFCE_PN0P_/CLK.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 37 delay buffers
     23.6  541.6 ^ delaybuf_20_clk/Y (BUFx12_ASAP7_75t_L)
     24.2  565.7 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_L)
     22.7  588.5 ^ u_divider.u_gate.u_cell/GCLK (ICGx2_ASAP7_75t_L)

The register block's flops were clocked at about 725 ps at the slow corner, against a mean of 315 ps for
the core clock's. Every path between the two clocks then carried 400 ps of skew, and scan links from
core flops into the register block needed 460 ps of hold. Repair gave up with 644 hold buffers in.
A second tree with ``-delay_buffer_derate 0`` still got 38 delay buffers and missed setup at
``prod_ready`` by 43 ps, so that run was stopped during repair.

We now delete the generated clock for the tree (pre-CTS hook) and read the SDC again after it. The
register clock is then just one more gated branch of ``clk`` and is balanced like the others.

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 34 delay buffers
   [INFO FLW-0946] mean clk arrival at the registers 347.8 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 6711 hold buffers.

Each bank's ``rclk`` and ``wclk`` were taken off ``clk`` before the tree and hung after it on one
BUFx12 whose input sits on the clock net of the nearest clock gate of the bank's lane. The banks were
clocked between 315 and 381 ps against the mean of 348 ps, with a 50 ps slew at the slow corner.

==================================  =====================  =====================
figure (flow SDC, scan_en free)     csr_clk in the tree    csr_clk after the tree
==================================  =====================  =====================
setup WNS at SS (ps)                -31.4                  +64.3
setup TNS at SS (ps)                -760                   0
hold WNS at FF (ps)                 -460.2                 +7.4
hold buffers                        644 (stopped)          6,711
register clock flops, SS (ps)       about 725              308 to 403
port registers from the mean (ps)   not measured           -33.0 (SS), -16.9 (FF)
design area (um2)                   not recorded           8,517 (65%)
==================================  =====================  =====================

Of the 6,711 hold buffers, most end at the scan input of a flop (2,847 links), where neighbouring flops
on different gated branches differ in clock arrival. They cost 6% of the area. The port register furthest
from the mean (``g_lane[4].u_lane.skid_addr[7]``, 33 ps early at the slow corner) is near the edge of the
sign-off's window and is judged again on the routed layout.
