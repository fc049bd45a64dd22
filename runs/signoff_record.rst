Recorded sign-off run
=====================

``signoff run signoff/rigaudon_lta.toml --record`` on the routed block with the bank straps in the power
grid (runs record "Bank straps in the power grid"), built by ``make final`` from synthesis. Verdict
SIGNOFF PASS: 28 checks passed, none open. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rigaudon_lta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==============  ===============  ===============
figure                             limit           before straps    this run
=================================  ==============  ===============  ===============
setup slack, func, SS              0               +19.3 ps         +42.8 ps
hold slack, func, FF               0               +1.0 ps          +2.8 ps
setup / hold slack, shift          0               passes           +451.0 / +2.8 ps
static IR drop, VDD                3%              3.19%            2.63% (18.4 mV)
static IR drop, VSS                3%              2.91%            2.54% (17.8 mV)
clock skew                         none            80 ps            63 ps
port registers from the mean       47.2 ps         34.3 ps          32.3 ps
clock-pin slew at TT               60 ps           33.6 ps          34.1 ps
DRC markers beyond the stock set   0               0                0
utilization                        none            64.4%            64.4%
synth_cells                        144,000         31,274           31,274
power at TT, workload              none            100.0 mW         100.0 mW
=================================  ==============  ===============  ===============

The run before the straps (sources of commit c2ba3b0, also reproduced exactly by ``make signoff`` from a
clean checkout) was OPEN on the VDD drop alone. The worst VDD point is now a clock buffer at the north edge
beside the lane 1 pong bank, where the drop comes from the M8 and M9 mesh between bump columns, so the
margin to the limit is 2.6 mV.

Sign-off counts each bank at its view's own clock-pin power (about 5.8 mW) plus the 2.5 mW that the locked
limits add, about 8.3 mW, where the requirements take a bank as 2.5 mW. The drop above therefore rests on
more bank power than the requirements state. The bank view is typical only, so every bank figure is an
estimate.
