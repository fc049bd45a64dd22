RC correlation
==============

Before routing, the flow estimates every wire from one resistance and one capacitance per unit length on
each routing layer, and sign-off extracts the routed block with OpenRCX and the kit's rules. The target is
that the global-route estimate predicts the extracted delay of nets longer than 20 um within 10% mean
error on each of M2 to M7 that carries 50 such nets. We take a layer's mean error as the signed mean of
(predicted - extracted) / extracted over its nets (Rigaudon-LTA specification, section "Sign-off").
``checks/rc_correlation.py`` judges it and prints the mean absolute error and the 10th and 90th
percentiles beside it. The method is described with the fitter in ``flow/rc/README.rst``.

Attempts
--------

#. The kit's values. On the recorded sign-off run (sources 5c529ec) the check fails on M6 (+16.5% over
   77 nets).
#. Values fitted on the recorded sign-off run. On the intermediate run, which has the final RTL and scan
   stitch and was routed with them, M6 read +14.8% over 97 nets, and the check failed there:

   .. code-block:: text

      M5       320     -2.51   24.59   -37.9   +38.6  PASS
      M6        97    +14.78   23.98   -21.0   +36.2  FAIL
      rc_correlation: FAIL signed mean wire delay error over 10% on M6 +14.8%

#. Values fitted on the intermediate run (flow variant ``int``, sources 01074e8), now in
   ``flow/platform/layer_rc.tcl``, and judged on the final run, which was routed with them.

Values in the flow
------------------

======  ============  ============  ============  ============
layer   R kit         R in flow     C kit         C in flow
        (kohm/um)     (kohm/um)     (fF/um)       (fF/um)
======  ============  ============  ============  ============
M2      4.623E-02     4.006E-02     0.1845        0.1539
M3      3.633E-02     5.039E-02     0.1540        0.1263
M4      2.031E-02     1.945E-02     0.1894        0.1813
M5      1.930E-02     2.407E-02     0.1716        0.1577
M6      1.186E-02     1.077E-02     0.1761        0.1114
M7      1.253E-02     kept          0.1470        kept
======  ============  ============  ============  ============

The placement estimate (``set_wire_rc -signal``) is the length-weighted average of these values with the
intermediate run's signal routing (M2 22.4%, M3 47.2%, M4 16.8%, M5 9.3%, M6 3.7%, M7 0.4%), and the
clock estimate the average with the tree's routing (M2 21.8%, M3 40.1%, M4 13.3%, M5 24.0%, M6 0.8%).

Final run
---------

The final run is ``make signoff`` from a clean checkout (runs record "Final sign-off run"). The check
extracted its ``6_final.odb`` afresh with the kit's rules:

.. code-block:: text

   layer   nets  signed_%   abs_%   p10_%   p90_%  result
   M2       106     -4.89   18.31   -28.2   +22.5  PASS
   M3      1163     -1.22   13.83   -21.1   +20.7  PASS
   M4       150     +1.22   16.73   -25.2   +26.5  PASS
   M5       317     +6.08   24.17   -29.5   +54.2  PASS
   M6        87     -4.67   15.78   -33.1   +17.6  PASS
   M7        17     -6.20   16.98   -21.4   +22.8  not judged, under 50 nets
   rc_correlation: PASS 5 layers within 10% signed mean wire delay error, worst M5 +6.1%

=====  ===========================  ===========================  ===========================
layer  recorded run, kit values     intermediate run, first fit  final run, values in flow
=====  ===========================  ===========================  ===========================
M2     +7.1% (93 nets)              +4.3% (92)                   -4.9% (106)
M3     -8.6% (1,213)                +0.7% (1,205)                -1.2% (1,163)
M4     -1.5% (158)                  -0.1% (137)                  +1.2% (150)
M5     -5.2% (255)                  -2.5% (320)                  +6.1% (317)
M6     +16.5% (77), fails           +14.8% (97), fails           -4.7% (87)
M7     +12.5% (9), not judged       +3.3% (12), not judged       -6.2% (17), not judged
=====  ===========================  ===========================  ===========================

Left out of every figure: clock nets, nets with a non-default rule, nets without exactly one driver and
nets of 20 um or less of detailed route. M7 carries under 50 nets in every run and is not judged, and M1
carries no routed wire.

What the figure does not show
-----------------------------

The scatter is much larger than the bias. On the final run the 10th to 90th percentiles span about
-21% to +21% on M3 and -30% to +54% on M5, and the mean absolute error is 14% to 24% per layer. One value
per layer can only remove a layer's bias, because the global-route tree differs from the detailed route
net by net and the extracted capacitance depends on the neighbours, so a 10% mean absolute error is not
reached with this estimate. The values were fitted on one run and judged on another, and the bias of M5
and M6 moved by 5 to 15 points between runs, so a later change of the flow should be judged again.

The check was shown to fail on a bad input on the recorded run: with M3 R and C both scaled by 1.5 it
failed M2 to M4 (+23.2%, +51.6%, +26.3%).
