Placement at five lanes
=======================

The first synthesis counted 26,661, 28,964 and 31,432 cells at three, four and five lanes, so NUM_LANES is
5, the count nearest the planned size (commit 7951066). The floorplan rule found neither the single stack
(5 x 33.6 um plus halos against a 136 um core) nor two rows (three lane blocks need about 120 um against a
97 um core) to fit, and placed the lane blocks in three rows of two, one and two.

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 101.407 140.370 ) um
   [INFO IFP-0101] Core BBox: (  2.052  2.160 ) ( 99.360 138.240 ) um
   [INFO IFP-0104] Effective utilization:                0.542
   [INFO FLW-0927] lane blocks: three_rows, channel 18.85 um, west strip 3.19 um, core 97.31 x 136.08 um
   worst slack max 105.7
   tns max 0.0
   Design area 7765 um^2 59% utilization.

The worst register-to-register path is a divider stage of the normalizer (782 ps arrival against 915 ps
required). The worst path overall goes to ``scan_out[2]``, which the stitch drives straight from a scan
flop with a 282 ps slew, and still meets by 105 ps. Hold was not judged at this stage, since the clocks are
ideal.

Not checked in this run: hold, clock tree, routing, and the early sign-off, which ran on the four-lane
placement (it failed only on a missing func budget for the scan ports, now given in the sign-off file).
