Recorded sign-off run
=====================

``signoff run signoff/rigaudon_lta.toml --record`` on the second routed block (runs record "Port buffers
and the clock input"), sources of commit c2ba3b0. Verdict OPEN: every check passed but the static IR drop
on VDD, which stands in ``signoff/pending``. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 3.1893 % (at most 3), 22.3 mV at g_lane[1].u_lane.u_pong.u_macro (48.838, 121.296)
   SIGNOFF OPEN rigaudon_lta (not signed off): 27 passed; open: ir; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

=================================  ==============  ==============
figure                             limit           measured
=================================  ==============  ==============
setup slack, func, SS              0               +19.3 ps
hold slack, func, FF               0               +1.0 ps
static IR drop, VDD                3%              3.19% (open)
DRC markers beyond the stock set   0               0
synth_cells                        144,000         31,274
products per 1,000 cycles          4,000           5,000
records per 1,000 cycles           1,000           1,000
power at TT, workload              none            100.0 mW
=================================  ==============  ==============

The IR row is open for two reasons. The bank's current enters through only two M5 straps of the core grid,
so the drop peaks at a bank far from a bump. And the locked ``macro_mw`` is added to the bank view's own
clock-pin power, so each bank counts as about 8.3 mW where the requirements take it as 2.5 mW. With the
banks at 2.5 mW our own ``analyze_power_grid`` estimate on the first routed block read 1.50% (VDD) and
1.60% (VSS). That estimate is not a sign-off figure.
