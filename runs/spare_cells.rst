Spare cells
===========

Revision A0 is the four-lane derivative built again with spare cells in its rows (specification, section
"Spare cells"), and revision A1 is a metal-only change made on A0's routed layout with some of them
(section "Revision A1"). This record covers A0's first run, its sign-off and the cost of the spares
against release 1.3's derivative, A1's stage on that layout and its sign-off, and the checks that tell
the revisions apart.

Revision A0
-----------

``l4a0_run1`` built A0 from sources 915fddc (flow through GDS on 6 threads; synthesis and floorplan from
e5e9f38, whose netlist is byte for byte release 1.3's). Two earlier starts stopped in the spare step. In
the first, the spare flops had no net on QN, so the stitching step could not take a spare flop's output
as the next flop's scan input:

.. code-block:: text

   [INFO FLW-0966] spares: 58 groups, 870 spare gates and flops, 116 tie cells
   [ERROR ODB-0440] Attempt to connect iterm spare_g49_flop_0/SI to a null net

Each spare flop now gets its own output net (``spare_gNN_flop_K_qn``). In the second, the flow check on
the placed database found 1,740 supply pins off the supply nets, two for each spare gate and tie cell.
The floorplan's supply rules are kept in the database, but ``global_connect`` skips a cell that is
already ``dont_touch`` (ODB-0383), so the step now connects the supplies first and sets ``dont_touch``
after. The run was stopped at its clock-tree stage and started again from placement.

The placed layout, with the spare gates, flops and ties drawn in magenta (``make l4a0-placed-image``).
The picture files of this record now hold the layouts of the runs in the record "Held slots and lane
enables" (``l4a0_held`` and A1's stage on it), which ``make signoff`` wrote over ``l4a0_run1``'s:

.. image:: placed_l4a0.png
   :width: 45%

.. code-block:: text

   [INFO FLW-0965] spares: 58 groups at 12.0 um pitch, origin 4.25 1.0 um from the core's corner
   [INFO FLW-0966] spares: 58 groups, 870 spare gates and flops, 116 tie cells
   [INFO FLW-0933] scan chain 0: 799 flops
   flow check: 0 misses
   floorplan check: 0 misses

The 116 spare flops lengthen the eight chains from 784 or 785 flops to 799. At placement the flow read
+104.2 ps of setup after its repair at the 95 ps margin, the same as release 1.3's derivative, with 6,926
um2 of cells and banks (60%) against 6,802 um2. The tree stage ended at +56.6 ps against +62.9 ps. Global
routing had no overflow (20.2% of the resources used, against 19.8%) and read +40.5 ps after its repair.
Its global-route stage ran twice at once in the same results folder, because a second make call on a
target that depends on A0's layout started the stage while the first was in it. Both ran from the same
tree database on 6 threads and reported the same 752 hold buffers, and the later write of the database
stands. The detailed router ended with no violation in 49 min, and the flow's final report gave +31.7 ps
of setup at SS and +5.6 ps of hold at FF.

The post-route ECO stage found no port path under its 2.5 ps trigger and took the layout over unchanged:

.. code-block:: text

   plan: PASS 0 port buffers to move, 0 hold cells to add, 0 released nets to reroute
   l4a0-eco: the plan holds no edit, so the flow's routed database is taken over unchanged

``make signoff-l4a0`` then ran sign-off, the target checks, the own checks, the views and their
read-back, the picture and the survey. Sign-off passed 28 checks, and failed only ``record``, because
``runs/signoff.csv`` had no row for the new configuration yet. A second run with ``--record`` wrote
them. Every other step passed:

.. code-block:: text

   port_hold: PASS every port path has at least 2 ps of hold (worst 9.29 ps), every pin net within 3.4 fF, block slacks within 1 ps of sign-off
   scan_flush: PASS 8 chains, 6392 flops (lengths 799/799/799/799/799/799/799/799), 72 clock gates passed with the functional enable low
   stage_margins: PASS over 500 endpoints (ps, mean of estimate less margin less sign-off)
   rc_correlation: PASS 5 layers within 10% signed mean wire delay error, worst M4 -5.5%
   views-check: PASS

.. image:: layout_l4a0.png
   :width: 45%

Cost of the spares
~~~~~~~~~~~~~~~~~~

The figures below set A0's run against release 1.3's derivative in its release run (``l4_ref``, runs
record "Four-lane derivative", "Second release run"). Both are sign-off figures unless named.

==========================================  ======================  ======================
figure                                      ``l4_ref`` (1.3)        ``l4a0_run1`` (A0)
==========================================  ======================  ======================
setup in ``func`` at SS                     +35.6 ps                +33.3 ps
hold at FF, both modes                      +5.9 ps                 +5.6 ps
setup in ``shift`` at SS                    +435.6 ps               +429.0 ps
worst port hold (``make l4-check``)         +9.45 ps                +9.29 ps
port registers from the mean, func SS       25.7 ps                 18.0 ps
placed standard cells                       32,242                  33,294
cell area                                   4,931.4 um2             5,059.5 um2
utilization, start and routed               54.2%, 62.7%            54.2%, 63.8%
power at TT                                 79.83 mW                80.26 mW
logic power at TT (survey)                  13.10 mW                13.53 mW
clock network power (survey)                8.26 mW                 8.70 mW
leakage at TT                               1.078 mW                1.079 mW
static IR drop, VDD                         2.12%                   2.19%
hold buffers (``flow/reports``)             2,227, 162.4 um2        2,273, 165.6 um2
clock-pin slew at TT                        38.2 ps                 35.7 ps
==========================================  ======================  ======================

The spares add 128.1 um2 of cell area (2.6%), of which 121.8 um2 are the groups themselves. Most of the
0.43 mW of power is the clock network, because the 116 spare flops hang on the ungated tree and their
clock pins toggle every cycle. Their data pins never toggle on the workload. Hold buffers rise by 46,
60 of them on the bank clocks (macro class 120 against 60), while the functional class falls by 21.

=============  ==========  ======
hold class     ``l4_ref``  A0
=============  ==========  ======
scan           153         155
macro          60          120
port           691         696
functional     1,323       1,302
all            2,227       2,273
=============  ==========  ======

Revision A1
-----------

``make l4a1`` made A1 on ``l4a0_run1``'s final database (sources 0b928a0 for the stage). The record
register of the normalizer is named after the core's net that it drives (``u_core.record[b]``), and each
bit is an SDFH whose only output is QN. Each of the 18 functions of ``eco/a1/edit.txt`` is therefore the
AND of the bit's QN and the flag's QN, and its output takes every load of the bit's QN net but the next
flop's scan input. The flag reaches the gates through two copies of its QN net, each two spare inverters
in series beside the flag register, nine functions on each, because one net with 18 loads read a rising
slew of 317 ps at SS against the 320 ps limit in a trial on the same placement. The edit took each
function to the nearest free spares of a fitting kind:

=====  ==========================================  ===============================  ===========
bit    function                                    spares                           distance
=====  ==========================================  ===============================  ===========
flag   copy of ``record[90]`` QN, bits 30:22       g31 inv_0, inv_1                 6.1 um
flag   copy of ``record[90]`` QN, bits 62:54       g39 inv_0, inv_1                 7.1 um
22     AND of ``record[22]`` QN and its flag copy  g40 and2_0                       5.9 um
23     AND                                         g40 nand2_0, inv_0               6.1 um
24     AND                                         g40 nand2_1, inv_1               5.3 um
25     AND                                         g48 nand2_0, inv_0               5.5 um
26     AND                                         g48 nand2_1, inv_1               7.7 um
27     AND                                         g48 and2_0                       10.3 um
28     AND                                         g39 and2_0                       19.5 um
29     AND                                         g32 and2_0                       19.6 um
30     AND                                         g51 nand2_0, inv_0               18.1 um
54     AND of ``record[54]`` QN and its flag copy  g16 and2_0                       7.9 um
55     AND                                         g08 and2_0                       7.7 um
56     AND                                         g08 nand2_0, inv_0               7.9 um
57     AND                                         g08 nand2_1, inv_1               7.3 um
58     AND                                         g16 nand2_0, inv_0               11.3 um
59     AND                                         g16 nand2_1, inv_1               13.2 um
60     AND                                         g05 and2_0                       17.2 um
61     AND                                         g15 nand2_0, inv_0               17.8 um
62     AND                                         g05 nand2_0, inv_0               13.6 um
=====  ==========================================  ===============================  ===========

The distance is the Manhattan distance from the register to the farthest cell taken. The edit used 33
spare cells in 10 groups and changed 29 nets, and 62 nets were routed in all: the 18 QN nets, the flag's
QN net, 9 tie nets that lost a pin, 18 new output nets, 12 nets between a NAND2 and its inverter, and 4
nets of the flag copies. None had a wire on M6 or above in A0.

The route script holds every other net as special wiring in a scratch session and routes the touched
nets on M2 to M5. The router there keeps no corner spacing to a held wire and reports none, so each
round is checked around the touched nets and each marker that names one becomes a small keep-out for the
next round:

.. code-block:: text

   a1 route: round 1: 76 markers around the touched nets, 11 with a touched net
   a1 route: round 2: 67 markers around the touched nets, 2 with a touched net
   a1 route: 62 nets routed on M2 to M5 in 3 rounds and 681 s, no marker with a touched net
   a1 finish: 33254 held nets, 0 changed
   a1 finish: 62 touched nets, 62 routed, none above M5: 1
   a1 finish: 65 routing markers in (71.5 1.7 95.0 101.8) um, 0 with a touched net
   a1 finish: pass

The 65 markers left in the region stand in A0 too, and sign-off's ``routing`` check passes both
layouts. Given a net with M6 wires, the script stops before it routes (``make l4a1-route-stop-test``):

.. code-block:: text

   a1 route: _00202_ has wires on M6 VIA56 in A0
   a1 route: STOP: 1 touched nets have wires above M5 in A0, and rerouting them would change those masks

OpenSTA on A1's extracted SPEF at SS in ``func`` (the flow's final report, not sign-off) gave the 18
changed paths 514 to 588 ps of setup (worst bit 30) and 75 to 181 ps of hold, against 674 to 763 ps and
43 to 112 ps through the same bits in A0. The flag copies' slews are 226 and 265 ps at SS.

``make signoff-l4a1`` signed A1 off. ``frozen`` found no change to the base layers, ports, pins,
outline, clock tree, or V5 and M6 to M9 with their vias, and counted 0 cells added, removed, resized or
moved and 62 nets rerouted. ``equiv`` proved the layout against the patched RTL synthesized whole, and
the fault that plants A0's record output in the patched copy failed the bench:

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS rigaudon_lta_l4_a1: 30 passed; not applicable: antenna, rebuilt, levels, record
   faults a1_record_output: caught by bench:run/test=workload: BENCH FAIL (202 errors), after: ERROR cycle 1215: record mismatch

A1 against A0, sign-off figures unless named:

==========================================  ======================  ======================
figure                                      A0 (``l4a0_run1``)      A1
==========================================  ======================  ======================
setup in ``func`` at SS                     +33.3 ps                +33.3 ps
hold at FF, both modes                      +5.6 ps                 +5.6 ps
worst port hold (``make l4a1-check``)       +9.29 ps                +9.55 ps
port registers from the mean, func SS       18.0 ps                 18.0 ps
power at TT                                 80.26 mW                80.26 mW
wire length                                 182,008 um              182,566 um
cells added, removed, resized or moved      -                       0
nets rerouted (``frozen``)                  -                       62
own checks                                  9 of 9                  8 of 9
==========================================  ======================  ======================

The own checks on A1 passed the scan flush through its 8 chains of 799 flops, the start-up runs, the
stage margins and the rest, but ``rc_correlation`` could not run:

.. code-block:: text

   rc_correlation   FAIL   openroad rc-error: EST-0005; see build/checks/l4a1/rc_correlation/openroad.log
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

A1's views were written into ``build/views_l4a1/`` and read back (``views-check: PASS``), and its LEF
equals A0's but for the header line that names the run (``make l4a1-lef-check``). Given A0's LEF with one
pin rectangle changed, the same comparison fails:

.. code-block:: text

   l4a1-lef-check: PASS, A1's LEF equals A0's
   l4a1-lef-check: FAIL, A1's LEF differs from A0's

.. image:: layout_l4a1.png
   :width: 45%

The RC check compares the flow's global-route estimate with the extracted wires, and the 62 rerouted nets
of A1 carry no global-route guides: 33,254 of A1's 33,318 nets have them, against 33,283 of A0's 33,285.
The route script copies the touched nets' wires from its scratch session but not their guides. The miss
stands in ``signoff/pending`` (``l4a1_rc_correlation``). A0 passes the check with the same cells and
all but those 62 nets' wires.

Run guard and release inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A0 and release 1.3's derivative share their top, die and bank placement, so the own checks' run guard
also counts the spare gates and flops of every database it compares (``checks/run_all.sh --spares``).
Given release 1.3's databases from its release run as A0's, it stops:

.. code-block:: text

   stage_margins: FAIL .../rigaudon_lta_l4/base/3_place.odb holds 0 spare gates and flops, the product 870: it is not a database of the run under test

With ``--spares 0`` on the same databases it passes, and A0's own checks passed with 870 on
``l4a0_run1``. The release-input check now also holds release 1.3's 58 input files to commit 13ac3d2.
With one byte of ``flow/l4/power_grid.tcl`` changed in a scratch copy it fails:

.. code-block:: text

   changed: flow/l4/power_grid.tcl (release 1.3)
   release_inputs: release 1.3 FAIL, 1 of 58 files differ from 13ac3d2

Release 1.3's derivative was built again through GDS (``make l4-final`` on 6 threads) from a clean
checkout of 654d949, which has the spare step, the shared make recipes and the new checks. Its
``6_final.def`` is byte for byte that of ``l4_ref``, the release run of release 1.3:

.. code-block:: text

   sha256sum of rigaudon_lta_l4/base/6_final.def
   rebuilt from 654d949    f0bb180e98f9e88efbd7a975ecf5affed26c6409d136c9cbb6cf1772b866b6f2
   l4_ref (e18c84f)        f0bb180e98f9e88efbd7a975ecf5affed26c6409d136c9cbb6cf1772b866b6f2

Its ECO stage and sign-off were not run in that build.
