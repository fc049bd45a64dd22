Own checks on the recorded layout
=================================

``checks/run_all.sh`` on the layout of the recorded sign-off run (bank straps in the grid, sources of
commit 5c529ec). Eight of nine pass, and the RC correlation stands in ``signoff/pending``.

==============  ======  =====================================================================
check           result  figure
==============  ======  =====================================================================
startup_rtl     PASS    0 unknown control outputs over 400 cycles (on the synthesized netlist,
                        because Icarus stops at a member select in ``lta_normalizer``)
startup_synth   PASS    0 unknown control outputs over 400 cycles
scan_flush      PASS    8 chains, 6,819 flops, lengths 852 to 853, 82 clock gates passed with
                        their functional enable low
startup_placed  PASS    0 unknown control outputs over 400 cycles
vt_mix          PASS    SLVT 5.0% of 39,295 standard-cell instances (limit 32%)
clock_tree      PASS    worst tree slew 65.9 ps (SS), 45.4 (TT), 34.5 (FF); TT register skew 50.8 ps
utilization     PASS    final 64.4%, start 54.2%
rc_correlation  FAIL    mean absolute wire-delay error 16.5% (M2), 14.2% (M3), 12.6% (M4),
                        22.9% (M5), 26.3% (M6) with the flow's per-layer values
stage_margins   PASS    mean optimism after margins -6.0 (placement), +1.6 (tree), -8.0 (global
                        route) ps over the 500 worst endpoints
==============  ======  =====================================================================

The stage margins (80, 10 and 0 ps) were derived from the first routed block, so this layout is their
first test on a run that did not set them.

.. code-block:: text

   stage         database   found   est-so  margin  optimism  limit  result
   placement     3_place      500     74.0    80.0      -6.0   25.0  PASS
   clock_tree    4_cts        500     11.6    10.0       1.6   25.0  PASS
   global_route  5_1_grt      500     -8.0     0.0     -8.0   25.0  PASS
