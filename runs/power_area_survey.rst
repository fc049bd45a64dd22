Power and area survey
=====================

Release 1.1 spends 16.4 mW on logic at TT on the workload, and 3,838 of its 36,725 instances are hold
buffers. Before release 1.2 changes the implementation, we measured where that power, the hold buffers
and the setup slack sit on release 1.1's routed database, so that the next run can go after the causes.
Every figure below comes from the clean release 1.1 run (``make signoff`` from a clean checkout of cfc3295
sources, runs record "Boundary ECO"): its routed database
``build/flow/results/asap7/rigaudon_lta/eco/6_final.odb``, the release 1.0 stage databases in
``build/flow/results/asap7/rigaudon_lta/base`` from which it was built, and its sign-off output
``build/signoff/rigaudon_lta-eco`` (SPEF, ``power/instances.tsv``, ``timing/``). The database that
sign-off read is byte-identical to the one surveyed. Files named below without a folder are in the
survey's output folder (``SURVEY_OUT``).

The scripts are in ``survey/`` and run with ``make survey``. The inputs are make variables
(``SURVEY_ODB``, ``SURVEY_STAGES``, ``SURVEY_SIGNOFF``, ``SURVEY_OUT``, and ``SURVEY_PLATFORM`` and
``SURVEY_FLOW_CONFIG`` for the flow's own libraries and layer RC), so the same targets will give the
release 1.2 column of a before-and-after table. Each session that stands for sign-off holds one corner and
one mode, reads sign-off's Liberty list, the routed database and the extracted SPEF in sign-off's order,
and uses propagated clocks and the SDC's 5% derates. The two hold sessions that stand for the flow load
both corners, as the flow does. The survey ran as seven sessions, at most four at a time on
one thread each, and took 3 min 6 s.

Each session checks itself against sign-off where sign-off wrote the same figure. The clock latency of all
6,859 sinks matched sign-off's sink table to 0.001 ps at FF and SS, the worst setup slack through any cell
matched sign-off's worst setup slack (+29.876 ps), and the power session reproduced sign-off's 74.849 mW of
instance power.

Clock arrival
-------------

``survey/clock_arrival.tcl`` walks the tree from ``clk`` and files each register under the nearest clock
gate above it, and ``survey/clock_arrival.py`` gives each group's nominal latency (the mean of early and
late arrival, which takes the derates back out). The 85 gates and the ungated group differ far more than
the registers of one gate do. Group means span 163.6 to 210.3 ps at FF and 270.0 to 353.9 ps at SS, while
inside a group the standard deviation is at most 2.5 ps at FF and 3.9 ps at SS. The full table is
``clock/gate_latency.tsv``.

=========================  ===================================  =====  =======  ===========  =======  ===========
gate                       registers                            sinks  FF mean  FF range     SS mean  SS range
=========================  ===================================  =====  =======  ===========  =======  ===========
``_50985_`` (earliest)     ``entry_re_sum`` and 4 more          75     163.6    161.0-165.3  270.0    266.8-272.1
``u_divider.u_gate``       ``counter_clear`` and 9 more         10     172.4    172.1-172.5  281.4    281.2-281.6
``_51055_`` (ports)        lanes' input registers               206    183.1    178.8-187.8  300.4    295.4-307.1
``_51054_`` (ports)        lanes' skid registers                206    185.8    180.4-191.0  305.6    298.5-312.9
root (no gate)             ``accept_event`` and 80 more         129    196.7    192.3-203.0  326.5    320.6-334.2
``_51035_`` (latest)       ``drain_data``                       64     210.3    209.7-210.8  353.9    353.4-354.4
banks (rclk, wclk)         10 banks                             20     180.1    170.0-190.5  301.4    281.8-321.7
=========================  ===================================  =====  =======  ===========  =======  ===========

The product port registers (the registers that a ``prod_*`` input reaches first) sit behind two gates,
``_51055_`` and ``_51054_``, one for the input registers and one for the skid registers of all five lanes,
plus the five ungated ``accept_event`` registers fed by ``prod_valid``.

For the functional hold buffers (class "functional" of ``flow/reports/hold_buffer_classes.tcl``) we took
the topmost functional buffer of each chain and the worst hold path through it at FF. That limiting
transfer is what repair put the chain in for. Of 1,902 chains, 1,691 end at a register pair, and their
capture less launch skew at FF is:

.. code-block:: text

   capture less launch latency at FF of the limiting transfers, ps: mean +14.93, stdev 14.60,
   p10 -0.57, p50 +13.68, p90 +37.31, p99 +38.85, min -51.42, max +39.19
   above 5 ps: 1071 of 1691 (63.3%)
     -2.5 to    +0.0    119  #####################
     +0.0 to    +2.5    297  ##################################################
    +12.5 to   +15.0    115  ####################
    +25.0 to   +27.5    212  ####################################
    +37.5 to   +40.0    156  ###########################

The skew comes in steps, one for each pair of gates that the transfer crosses:

===========================================  ================================================  ======  ==============
launch gate                                  capture gate                                      chains  mean skew (ps)
===========================================  ================================================  ======  ==============
``_50997_`` (normalizer ``divide_carried``)  ``_50999_`` (normalizer ``divide_carried``)       254     +25.3
``_50987_`` (``u_drain.fifo[2]``)            ``_50986_`` (``u_drain.fifo[1]``)                 220     +37.9
``_50985_`` (``entry_re_sum``)               ``_51007_`` (``u_normalizer.input_integration``)  144     +29.7
``_50991_`` (``record``)                     ``_50992_`` (``u_record_out.skid_record``)        118     +2.1
``_51001_`` (normalizer ``divide_carried``)  ``_51003_`` (normalizer ``divide_carried``)       106     -0.3
``_51055_`` (lanes' input registers)         lanes' ``fetch_*`` gates (four pairs)             184     +6.2 to +18.0
===========================================  ================================================  ======  ==============

Transfers with a negative skew that still carry buffers are mostly crossings into the register clock
(``integration`` to ``csr_rdata``, -13.2 ps), which the flow times wrongly (see "Hold, flow against
sign-off").

Power at TT
-----------

``survey/power_split.py`` splits sign-off's ``power/instances.tsv`` (TT, TT SPEF, workload activity from
``activity/activity.tcl``) by kind of cell. Sign-off reports each instance whole, so a register's clock-pin
power cannot be read from it. ``survey/power_trace.tcl`` repeats sign-off's power session (same libraries,
database, SPEF, port loads and activity) with the timer's power trace on, and takes the internal power that
the timer books on each register's ``CLK`` pin. The trace adds up to within 1% of every register's internal
power, and the session's total equals sign-off's. The figure therefore has the timer's own accuracy and the
activity file's clock-pin toggle rates; it is not an estimate from tables outside the timer.

================================  ======  ========  =========  =======  ======  ========
class                             cells   internal  switching  leakage  total   of logic
================================  ======  ========  =========  =======  ======  ========
clock tree buffers and inverters  1,507   3.408     2.552      0.008    5.967   36.4%
clock gates                       85      0.081     0.029      0.000    0.110   0.7%
register clock pins               6,859   4.403     0.000      0.000    4.403   26.8%
registers, less their clock pins  6,859   1.600     0.773      0.019    2.391   14.6%
combinational logic               23,992  1.317     1.491      0.037    2.844   17.3%
hold buffers                      3,838   0.374     0.226      0.004    0.604   3.7%
port buffers                      434     0.046     0.047      0.000    0.093   0.6%
clock network (first three rows)  1,592   7.891     2.581      0.008    10.480  63.9%
logic (all but the banks)         36,715  11.228    5.118      0.067    16.413  100%
================================  ======  ========  =========  =======  ======  ========

Power is in mW. The net switching of the clock nets, sink pins included, is booked to the tree cell that
drives them. Sign-off's own groups agree: clock 6.078 mW (our tree and gates), sequential 6.794 mW (both
register rows) and combinational 3.542 mW (the last three rows). Sign-off's total of 99.85 mW less its bank
figure of 83.44 mW is the 16.41 mW of logic.

Leakage is 0.067 mW, 0.4% of logic power at TT. LVT cells (34,670) leak 0.049 mW and SLVT cells (2,045)
0.019 mW, 27.6% of it.

Setup slack after routing
-------------------------

``survey/setup_slack.tcl`` reads, at SS in ``func``, the worst setup slack over the pins of every standard
cell, which is the slack of the worst path through the cell. ``survey/setup_slack.py`` counts them.

========================================  ======  ============  =============  =============
cells                                     count   above 50 ps   above 100 ps   unconstrained
========================================  ======  ============  =============  =============
standard cells, clock tree left out       35,123  34,171 (97%)  32,202 (92%)   828
registers                                 6,859   6,826 (100%)  6,472 (94%)    0
logic                                     24,426  23,507 (96%)  22,651 (93%)   828
hold buffers                              3,838   3,838 (100%)  3,079 (80%)    0
SLVT, clock tree left out                 1,834   1,819 (99%)   1,707 (93%)    0
========================================  ======  ============  =============  =============

SLVT cells are 2,045 of 36,715 standard cells (5.6%). Every SLVT cell with its worst slack is in
``setup/slvt_cells.tsv``.

=====================  ==========
worst slack (ps)       SLVT cells
=====================  ==========
below 25               0
25 to 50               15
50 to 100              112
100 to 200             823
200 and above          884
no timed path          211
=====================  ==========

The 211 without a timed path are the tree builder's dummy loads (``clkload*``, ``INVx3`` to ``INVx8`` and
``CKINVDC``) in SLVT.

Hold, flow against sign-off
---------------------------

The flow's last hold repair ran at global route. ``survey/hold_flow.tcl`` times ``5_1_grt.odb`` with its
``5_1_grt.sdc`` as the flow does: both corners in one session with the flow's own libraries,
``FLOW_SCAN_EN_FREE=1``, the platform's layer RC and ``estimate_parasitics -global_routing``. The sign-off
figure is sign-off's own per-endpoint hold slack from ``timing/{func,shift}/{SS,FF}/sta.tsv``, the lesser
of the two modes. ``survey/hold_routed.tcl`` lists the 3,023 endpoints in the fanout of a ``hold*``
buffer, and also times the routed database with sign-off's SPEF in a two-corner session, which separates
the estimate from the session. The gap is the flow's slack less sign-off's, so a positive gap means that
the flow is optimistic.

====================================  =========  ======  =====  =====  ======  =======================
endpoints                             count      mean    p90    p99    max     at the max
====================================  =========  ======  =====  =====  ======  =======================
SS, all                               3,023      -10.2   +3.5   +8.3   +23.6   ``_51024_/ENA`` (port)
SS, register to register              2,540      -7.5    +3.1   +6.4   +14.9   ``divide_carried[338]``
SS, port paths                        337        +1.8    +6.6   +16.3  +23.6   ``_51024_/ENA``
SS, ``clk`` to ``csr_clk`` crossings  146        -83.2   -75.5  -10.1  -7.5
FF, all                               3,023      -2.4    +2.0   +5.2   +13.2   ``slice_full`` (port)
FF, register to register              2,543      -2.2    +1.5   +4.4   +8.7    ``g_lane[4]...field_error/SI``
FF, port paths                        346        +1.5    +4.4   +11.5  +13.2   ``slice_full``
FF, ``clk`` to ``csr_clk`` crossings  134        -17.4   -11.2  -6.0   +0.6
====================================  =========  ======  =====  =====  ======  =======================

- **The worse corner is SS. Its worst optimistic gap is +23.6 ps**, on the port path into clock gate
  ``_51024_`` (flow +161.8 ps, sign-off +138.1 ps). At FF the worst is +13.2 ps into ``slice_full`` (flow
  +28.8, sign-off +15.6). This is the figure for ``HOLD_SLACK_MARGIN``.
- Among the endpoints that the flow left within 10 ps of its 10 ps margin, the worst gap is +11.6 ps at FF
  (``accumulate_data[54]/SI``, from ``scan_in[1]``). At SS all 49 such endpoints were pessimistic.
- The block's worst sign-off hold, ``prod_valid[4]`` into ``accept_event[4]`` (+2.75 ps, ``shift`` at FF),
  read +11.3 ps in the flow.
- Almost all of the optimism is the global-route estimate. The flow at global route less the routed
  database timed the same way is at most +22.8 ps at SS and +12.1 ps at FF. The two-corner session itself
  adds at most +1.1 ps of optimism.
- Against release 1.0's own sign-off, whose database carries the same stages without the ECO, the worst
  gaps are +22.7 and +12.8 ps, so the ECO does not move the figure.

Crossings between ``clk`` and ``csr_clk`` read 83 ps pessimistic on average at SS, and the two-corner
session alone accounts for 66 ps of that on average (76 ps at most). With both corners loaded, the source
latency of the generated ``csr_clk`` is taken with the fast corner's delays at the slow corner too, and the
common path pessimism is no longer removed:

.. code-block:: text

   counter_wr_data[0] -> counts[0], slow corner       two corners   slow alone
   csr_clk at counter_wr_data[0]/CLK                  210.24        266.19
   clock reconvergence pessimism                        0.00        -13.55
   slack                                               28.95         98.46

Hold repair therefore buffered crossings that sign-off passes with a wide margin. The counter read path
``counts[*]`` takes up to eight hold buffers per bit, and the 146 crossing endpoints at SS are fed through
hold buffers 857 times, counting a buffer once for each endpoint that it feeds.

On ``scan_in[0]`` the flow read +27.9 ps at SS, where release 1.0 signed off at +0.10 ps, so the flow was
27.8 ps optimistic on that path. In release 1.1 the ECO's hold cell raises sign-off's figure to +13.8 ps,
and the gap there is +14.0 ps. The earlier reading of 5.6 ps pessimism on this path (runs record "Hold buffers by class") came
from the flow's final report, which reads the written ``6_final.sdc``. That file freezes the port budget's
reference register chosen at the tree stage (``u_normalizer.divide_im[699]/CLK``), which the routed clock
reaches 5.7 ps earlier than the register that ``func.sdc`` picks when read afresh. In a two-corner session
on release 1.0 with the flow's own SPEF and ``func.sdc``, the path reads +0.74 ps at SS, as sign-off does,
against -4.94 ps with ``6_final.sdc``. These two sessions were scratch runs and are not part of
``make survey``.

Hold buffer classes
-------------------

``flow/reports/hold_buffer_classes.tcl``, unchanged, on the release 1.1 database:

.. code-block:: text

   hold buffers 3838 of 36725 instances (fill and taps left out)
   class scan          287 buffers     20.9 um2
   class macro          68 buffers      5.0 um2
   class port          892 buffers     65.0 um2
   class functional   2591 buffers    188.9 um2

The hold buffers take 279.8 um\ :sup:`2`, 5.2% of the 5,408 um\ :sup:`2` of standard cells, and 0.60 mW. The
ECO's hold cell on ``scan_in[0]`` is not named ``hold*`` and is not counted.

Causes
------

- The clock network takes 64% of logic power. Over 40% of that is the register clock pins, which only
  deeper gating or fewer registers reduce. The tree cells take 6.0 mW.
- Functional hold buffers follow the latency steps between gate branches, up to 40 ps at FF, not the skew
  inside a branch. Balancing the branches that the table above names removes the cause.
- Part of the port and crossing classes comes from the flow's own timing. Port paths read up to 23.6 ps
  optimistic at global route, and ``clk`` to ``csr_clk`` crossings up to 76 ps pessimistic in any session
  with two corners loaded.
- 97% of the cells sit on paths with more than 50 ps of setup slack at SS, and no SLVT cell is on a path
  with less than 25 ps.

Checked, estimated and not measured
-----------------------------------

Each script stops with a message and a non-zero exit when an input is missing or a report cannot be read.
We saw it fail with a sign-off folder that lacked ``SS.spef``, with the ``functional`` line cut from the
class report, and with a truncated power trace:

.. code-block:: text

   make[1]: *** No rule to make target '.../signoff_nospef/parasitics/SS.spef', needed by
     '.../out_fail/clock/gates_SS.tsv'.  Stop.
   Error: setup_slack.tcl, 4 survey: SURVEY_SPEF .../parasitics/XX.spef does not exist
   hold_classes: FAIL can't read the class table in .../classes_cut.txt
   power_split: FAIL the trace misses the internal power of 6479 of 6859 registers

- The register clock-pin power rests on the activity file's clock-pin toggle rates. It was not checked
  against a gate-level simulation.
- Power was measured at TT only, as sign-off does. Leakage at SS and FF was not measured.
- Latency and skew are the timer's nominal figures on the extracted SPEF. The skew of a transfer is the
  difference of the two registers' latencies, without the common path credit that a timed check gets.
- The hold endpoints are found by netlist fanout, through logic, so an endpoint behind a hold buffer is
  counted even where its worst path does not pass the buffer.
- The flow's hold figure is reproduced from its stage database and written SDC, not read from its own log.
  The repair itself ran before the incremental global route and power recovery that follow it in the
  stage.
- The cause of the two-corner ``csr_clk`` latency was seen in the path reports. It was not traced in the
  timer's code.
