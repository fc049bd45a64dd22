First routed block
==================

The clock tree of the previous record went on to global and detailed routing, fill, extraction and GDS,
at 8 threads. Global routing had no overflow at any stage of its repair, with M2 and M3 the busiest
layers. The channels between the banks and the banks' pin edges did not show up as hot spots, because the
banks' 64-bit buses come out on M4 and the lane logic sits right against them.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              279608         96814           34.62%             0 /  0 /  0
   M3              391397        151525           38.71%             0 /  0 /  0
   M4              301278         45233           15.01%             0 /  0 /  0
   Total          1758426        338552           19.25%             0 /  0 /  0
   worst slack max 42.37
   [INFO RSZ-0032] Inserted 210 hold buffers.

Detailed routing converged in seven iterations (10,904, 1,244, 782, 20, 4, 4, then 0 violations) in
41 minutes, with no antenna violation. Fill then stopped on the platform's fill list, which names LVT
fillers only while the rows hold SLVT cells too:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

The Makefile now passes the platform's list together with its SLVT twins. The final report reads the
SPEF for each corner from a hook of its own.

.. code-block:: text

   slow  setup wns    34.9 ps  tns       0.0 ps  hold wns    12.5 ps  tns       0.0 ps
   fast  setup wns   185.8 ps  tns       0.0 ps  hold wns     0.2 ps  tns       0.0 ps
   clock pin slew at most 75.3 ps, slow corner, at clkbuf_0_clk/A

Setup lost 7 ps from global route to extraction, and the fast-corner hold margin of 10 ps that the
repair aims for came out at 0.2 ps in the flow (2.8 ps in sign-off).

A full sign-off run on this layout passed placement, grid, macros, routing (no router marker), DRC (no
marker outside the stock rules), LVS, slack in both modes at all three corners, clocks, SDC,
constraints, exceptions, power and IR drop. It failed on:

- electrical: ``scan_out[0]`` to ``scan_out[4]`` met logic with no buffer. Placement's port buffering
  skips outputs that synthesis ties low, and the stitch then tied those pins straight to the chain's
  last flop, which also drives logic. The stitch now puts a buffer just inside each such pin.
- structure, crossings, bench, coverage, mutants, gatesim and record, which the flow does not make.

=========================  ==========  ============================
figure                     flow        sign-off
=========================  ==========  ============================
setup WNS at SS (ps)       +34.9       +34.9
hold WNS at FF (ps)        +0.2        +2.8
clock skew (ps)            not run     88
port registers (ps)        not run     36.9 from the mean (47.2)
clock pin slew, TT (ps)    not run     31.4 (60)
IR drop                    not run     2.0% (3%)
area (um2)                 8,532       5,622 (cells, no banks)
utilization                65%         64.6%
=========================  ==========  ============================

The root buffer's input slew (75 ps at the slow corner) is driven by the port's BUFx2 over the wire from
the north edge. It is within the sign-off's limit, which is judged at the typical corner, but the next
run puts a strong buffer just inside the clock pin, and buffers on the scan inputs, which had none.
