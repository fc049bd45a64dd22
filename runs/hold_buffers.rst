Hold buffers by class
=====================

The recorded sign-off run (sources 5c529ec) carried 6,513 hold buffers, 17% of its instances. We counted
them by the kind of path that each one delays with ``flow/reports/hold_buffer_classes.tcl``, which
follows each chain of ``hold*`` buffers to the pins that it joins:

.. code-block:: text

   hold buffers 6513 of 39305 instances (fill and taps left out)
   class scan         4642 buffers    338.4 um2
   class macro         124 buffers      9.0 um2
   class port          574 buffers     41.8 um2
   class functional   1173 buffers     85.5 um2

Cause
-----

The chains were stitched by location alone, so neighbouring flops of different clock gates followed one
another. We timed every scan link of that layout at the fast corner with its SPEF. The 2,430 links between
flops of one gate showed 0.0 ps of mean skew (0.7 ps standard deviation) and carried 22 buffers in all.
The 4,381 links between gates carried 4,613. Such a link has the gate branches below the common point on
both sides, so the 5% derate of each branch and up to 20 ps of skew between gates come on top of the hold
time, and even links whose launch flop was clocked 10 ps later than the capture flop took buffers.

Fix
---

``flow/scripts/scan_stitch.tcl`` keeps the bands and chain ends as before, but inside each band it groups
the flops by the clock gate that drives them. The groups go south along the west half of the band and
north along the east half by their centroids, and each group is taken row by row. A chain now crosses
between gates about 185 times in all, and the chain lengths are unchanged (857 or 858 flops each at this
RTL). The scan-link wire grew from 13.8 mm to 20.2 mm of Manhattan length at placement.

Functional class
----------------

The functional buffers did not fall with the scan class. We timed their paths on the intermediate run
after the tree. Most are direct register-to-register transfers between pipeline stages that sit behind
different clock gates (``input_re`` to ``fetch_re`` to ``add_re`` in each lane, the normalizer's
``divide_carried`` stages, the record register), where the capture branch arrives 5 to 25 ps after the
launch branch. Before, many of them shared a buffer with a scan link from the same flop, and were counted
there. A tree built with ``-balance_levels`` gave a database identical to the default one (every gated
branch already has two levels), so no tree setting was found that removes this class, and it is left to
hold repair.

Results
-------

Counts on the final database of each run. The hold figures are sign-off's, the worst of each mode at the
corner named. The intermediate run is the run on which the stage margins were measured (runs record
"Stage margins"), and the final run is ``make signoff`` from a clean checkout (runs record "Final sign-off
run").

=============================  ====================  ==================  ==================
figure                         recorded run 5c529ec  intermediate run    final run
=============================  ====================  ==================  ==================
hold buffers                   6,513                 3,407               3,838
scan link                      4,642                 259                 287
macro pin                      124                   116                 68
port                           574                   751                 892
functional                     1,173                 2,281               2,591
hold buffer area (um2)         475                   248                 280
instances (fill, taps aside)   39,305                36,315              36,724
cell area, sign-off (um2)      5,590.7               5,380.1             5,408.4
utilization, sign-off          64.4%                 62.6%               62.8%
hold WNS at FF, func (ps)      +2.8                  +3.4                +3.0
hold WNS at FF, shift (ps)     +2.8                  +3.4                +2.8
hold WNS at SS, func (ps)      +20.2                 +9.6                +0.7
hold WNS at SS, shift (ps)     +20.2                 +9.3                +0.1
=============================  ====================  ==================  ==================

The scan-link class fell from 4,642 to 287 buffers and the hold buffers from 17% to 10% of the instances.
The functional and port classes grew. The port class holds the inputs whose register is clocked later than
the registers' mean arrival, against which every input's minimum delay of 0 is counted, and it moves with
the tree from run to run.

Hold at SS is now the thinnest. In the final run the worst hold path in both modes at SS is ``scan_in[0]``
into the first flop of chain 0 (``g_lane[2].u_lane.fetch_re[10]``, pin SI), +0.1 ps in ``shift`` and
+0.7 ps in ``func``. The flow repairs hold to a 10 ps margin on its own estimate, and the flow's final
report, which loads both corners in one session, shows this path at -4.9 ps at the slow corner, while a
session with the slow corner alone gives +0.7 ps, as sign-off does. The path meets hold in every mode and
corner, with no margin. Hold buffers on the scan inputs, or a minimum input delay on them in the shift
budget, would widen it, and were not tried.
