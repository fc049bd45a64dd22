Power and area recovery
=======================

Release 1.2 is the release 1.1 RTL built again by its own flow (``flow/r12``), with the causes that the
survey found on release 1.1 taken out (runs record "Power and area survey"). Every release 1.2 figure
below comes from one run of ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit cdeaff5
with an empty ``build/`` (run ``r12_final``), unless it names another run. The whole target took
1 h 28 min on 8 cores, with another 8-thread run beside it for its first half hour. It ended with exit
status 2, because ``make r12-check`` reports the hold-buffer miss below. Release 1.1 figures come from its
ECO's sign-off in the clean run of cfc3295 (runs record "Boundary ECO").

Release 1.2 was first built from 724c3ff (run ``r12_run3``) and released at efccaae. That build missed
the pin-net bound on two product inputs and the stage-margin check at the clock tree, each after one
attempt. The flow changes below, judged at global route and then in two clean runs (``r12_run4`` and
``r12_final``), met both, and cut the hold buffers further. Figures of ``r12_run3`` are given where they
compare.

What changed
------------

- Clock tree. The gates are grouped within 20 um and the tree gets no dummy loads (``CTS_ARGS`` in
  ``flow/r12/config.mk``). The clock-gate study that chose this is summarized below.
- Hold. The flow repairs register paths to a 9 ps margin. Port paths and the crossings between ``clk``
  and ``csr_clk`` are left out of that repair in the flow's SDC (``flow/r12/flow.sdc``) and repaired after
  global routing by ``flow/r12/scripts/corner_hold.tcl``, one mode and one corner per session.
- Power recovery. ``flow/r12/scripts/recover_power.tcl`` runs in the clock-tree stage after its setup
  repair, on the placement estimate with a 63.0 ps floor, and again in the global-route stage ahead of the
  stage's repairs, on the global-route estimate with a 46.5 ps floor. The global-route repair brings every
  endpoint to 40 ps.
- Hold at the clock tree. The tree stage repairs setup only. Register hold is repaired once, at global
  route, to the 9 ps margin.
- Port buffers. Placement puts each one, the scan ports' buffers included, on the core edge facing its
  pin, and every later detailed placement holds them there (``flow/r12/scripts/port_lock.tcl``).
  ``corner_hold.tcl`` puts no buffer on a port's own net.

The derivations are in the specification, section "Power and area recovery".

Results
-------

==========================================  ====================  ====================  ================
figure                                      release 1.1           release 1.2           goal
==========================================  ====================  ====================  ================
setup, func SS                              +29.9 ps              +38.0 ps              +21.9 ps
hold, worst of all modes and corners        +2.7 ps (shift FF)    +7.0 ps (FF)          0
port hold, worst at SS and FF               +2.75 ps              +8.39 ps              2 ps
cell area (sign-off)                        5,408.5 um2           5,313.3 um2           below 5,408.5
placed standard cells                       36,715                34,686
hold buffers                                3,838 (279.8 um2)     2,071 (150.9 um2)     1,919, 140 um2
SLVT share                                  5.57%                 0.16%                 5.6%
sign-off power at TT                        99.85 mW              98.98 mW              99.03 mW
logic power (less the banks)                16.41 mW              15.55 mW              15.59 mW
  clock                                     6.08 mW               5.44 mW
  sequential                                6.79 mW               6.85 mW
  combinational                             3.54 mW               3.27 mW
leakage                                     1.356 mW              1.339 mW              below 1.356
largest pin net                             2.59 fF               2.26 fF               3.4 fF
port registers from the mean, func SS       44.4 ps               34.6 ps               40 ps
clock-pin slew at TT                        35.3 ps               35.9 ps               60 ps
IR drop                                     2.54%                 2.53%                 3%
wire length                                 195.5 mm              193.5 mm
==========================================  ====================  ====================  ================

Sign-off of release 1.2: SIGNOFF PASS (28 checks, goals 9 of 9, record written). ``signoff run
signoff/rigaudon_lta_r12.toml --release`` at the commit "Release 1.2" (0851b16) on the same build gave
SIGNOFF PASS (29 checks, record 18 of 18); the project's own misses below are not sign-off checks. Logic power is sign-off's
power less its bank figure (83.44 mW in both releases); the breakdown rows are sign-off's own groups.
Leakage includes the banks' view. Logic power fell by 5.3%, of which the clock tree gives 0.64 mW.

Setup and hold of release 1.2 at sign-off, per mode and corner:

======  ===========  ==========  ===========  ==========
corner  func setup   func hold   shift setup  shift hold
======  ===========  ==========  ===========  ==========
SS      +38.0 ps     +16.9 ps    +437.5 ps    +16.5 ps
TT      +150.0 ps    +14.6 ps    +458.0 ps    +12.6 ps
FF      +187.2 ps    +7.0 ps     +468.0 ps    +7.0 ps
======  ===========  ==========  ===========  ==========

Logic power at TT on the workload, split by ``make survey`` (``survey/power_split.py`` on sign-off's
``power/instances.tsv``), in mW:

================================  ===========  ===========
class                             release 1.1  release 1.2
================================  ===========  ===========
clock tree buffers and inverters  5.967        5.325
clock gates                       0.110        0.110
register clock pins               4.403        4.403
registers, less their clock pins  2.391        2.442
combinational logic               2.844        2.791
hold buffers                      0.604        0.385
port buffers                      0.093        0.090
leakage, LVT / SLVT               0.049/0.019  0.050/0.000
logic                             16.413       15.548
================================  ===========  ===========

The tree lost 504 cells (its dummy loads and a few buffers) and 0.64 mW, and the hold buffers 0.22 mW.
Recovery in the tree stage moved 1,777 cells from SLVT to LVT and made 2,861 one-step drive reductions;
at global route it found little left above its floor (8 cells to LVT, 19 reductions). Combinational power
fell by only 0.05 mW, because the repairs and the hold step added cells again. The LVT/SLVT leakage row
leaves out the port buffers, as before; SLVT leakage is 0.4 uW.

Hold buffers by class (``flow/reports/hold_buffer_classes.tcl``, which now also counts the
``corner_hold_*`` cells):

==========  ==============  ==============
class       release 1.1     release 1.2
==========  ==============  ==============
scan link   287 (20.9 um2)  157 (11.4 um2)
macro pin   68 (5.0 um2)    17 (1.2 um2)
port        892 (65.0 um2)  595 (43.4 um2)
functional  2,591 (188.9)   1,302 (94.9)
total       3,838 (279.8)   2,071 (150.9)
==========  ==============  ==============

Of release 1.2's buffers, 1,397 came from the global-route repair and 674 from ``corner_hold.tcl`` (510
endpoints under target in its first round, 32 in the second, none in the third). Traced back through
buffers from their inputs, about 480 hold product inputs (``prod_re`` 153, ``prod_im`` 150, ``prod_addr``
117, ``prod_weight`` 48, ``prod_valid`` 11, ``prod_tag`` 3) and 90 ``csr_wdata``. On ``r12_run4``,
which still repaired hold in the tree stage too, that repair took 1,346 buffers, the global-route repair
255 and the hold step 693, 2,294 in all (on ``r12_run3`` 1,346, 220 and 765).

Clock gates
-----------

The transfers that carried functional hold buffers in release 1.1 were listed from its routed database
by ``survey/hold_transfers.tcl`` and ``survey/transfer_pairs.py`` (1,249 register pairs,
``runs/gate_latency/transfers_r11.txt``). ``flow/r12/scripts/gate_skew.tcl`` timed them at FF with
sign-off's SPEF on both releases and wrote the latency of every gate (``runs/gate_latency/``):

=====================  =============  =============
capture less launch    release 1.1    release 1.2
=====================  =============  =============
0 ps or less           197            633
0 to 5 ps              336            428
5 to 10 ps             97             7
10 to 20 ps            232            39
20 ps and more         387            142
over 5 ps              716            188
=====================  =============  =============

Of the 188 over 5 ps, 120 are launched by the ``csr_clk`` branch (``_51063_``, 16 to 34 ps) and 38 by
the product input registers' gate (``_51055_``), both left out of balancing by the plan. The target of at
most 5 ps for every such transfer is not met (196 on ``r12_run3``). The capture-late skew of the 1,249
transfers has a mean of +0.7 ps and a standard deviation of 12.6 ps (release 1.1: +11.7 and 13.3 ps).

The study behind the tree setting ran at the clock tree stage on release 1.0's placement. Placing each
gate at its sinks gave an identical database, because the placer had already done so. Cloning gates
whose sinks spread over 40 um (105 clones) or 24 um (240) cut the transfers over 5 ps to 298 and 280 but
added 0.69 and 2.1 mW of clock power, more than the hold buffers that it saves (0.16 uW each). A
post-tree branch delay with the setup guard left 232 over 5 ps and was not kept. Grouping the gates
within 20 um gave 242 at the same clock power, and leaving out the dummy loads 207 at 0.62 mW less.
``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and was ignored in release 1.0's trial. The
study's scripts were kept only for ``gate_skew.tcl``; the cloning and delay scripts were not committed.

Own checks
----------

``FLOW_VARIANT=r12 checks/run_all.sh`` in the same run gave 9 of 9:

.. code-block:: text

   scan_flush       PASS   8 chains, 6859 flops (lengths 857/857/858/857/857/858/857/858)
   vt_mix           PASS   SLVT 0.16% of 34686 standard-cell instances
   clock_tree       PASS   worst tree slew ps SS 65.5, TT 45.1, FF 34.3; TT register skew 64.0 ps
   utilization      PASS   final 62.1%, start 54.1% (target 54%), cell density 61.7%
   rc_correlation   PASS   5 layers within 10% signed mean wire delay error, worst M5 +2.7%
   stage_margins    PASS   over 500 endpoints (ps, mean of estimate less margin less sign-off)

The three start-up simulations passed too. The stage margins, measured on this run, with the margins of
``flow/r12/stage_margins.toml``:

.. code-block:: text

   stage         database   found   est-so  stdev  margin  optimism  limit  result
   placement     3_place      500    100.5   25.6    95.0       5.5   25.0  PASS
   clock_tree    4_cts        500     21.2   10.8    10.0      11.2   25.0  PASS
   global_route  5_1_grt      500      0.5    7.3    40.0     -39.5   25.0  PASS

On ``r12_run3`` the clock-tree stage failed (71.9 ps before its margin, +61.9 after it, standard deviation
33.0 ps). Power recovery ran only in the global-route stage, after ``4_cts.odb`` was written, and brought
many paths down toward its floor, so the 500 worst sign-off endpoints were paths that the tree stage saw
with far more slack. Taking the measured 70 ps as the tree stage's margin would have sized those paths up
again at the tree. Recovery now runs in the tree stage too, ahead of its database, with the floor of the
goal plus three standard deviations of that stage's error (63.0 ps). At global route, before the full
run, the tree stage's slack less the global-route slack on the 500 worst global-route endpoints fell from
74.6 ps (``r12_run3``) to 23.7 ps (``r12_grt1``); ``r12_run4`` passed the check (+7.6, +13.5, -38.4 ps)
and ``r12_final`` as above. The tree and global-route standard deviations on ``r12_final`` (10.8 and
7.3 ps) are under those the floors rest on (13.7 and 8.2 ps). The margins in the file are not
changed; the means measured here are recorded only. The RC fit of the platform was not changed and passes
on this run.

Pin nets
--------

On ``r12_run3`` the two pin nets over the bound (``prod_addr[44]`` 4.24 fF, ``prod_addr[40]`` 4.10 fF)
had their buffers beside the pins at the clock tree stage (2.5 um in) and 16 um in after global route: the
hold step's buffers go in at the port buffer, and the legalizer made room for them by moving port
buffers. ``r12_grt1`` held the port buffers in place at every detailed placement after placement; the
hold step then put its buffers on the own nets of 81 ports, up to 16.5 um from the pins, because its
choice of place walked the path from its start and took the port buffer's input. ``r12_grt2`` passes over
pins on a port's net; no hold buffer sits on one, and the farthest port buffer is 10.8 um from its pin.
The scan ports' buffers, 9 to 17 um in on ``r12_run3``, are now placed like the others. On ``r12_final``
the largest pin net is 2.26 fF (``csr_wdata[27]``, 9.9 um, where the pins face a bank), and every port
path keeps at least 8.39 ps of hold at SS and FF in both modes (``make r12-check``).

Views
-----

``make views-check`` on release 1.2's views (written by the same run) passed. Every model arc lies
within its tolerance at SS, TT and FF, the worst being hold -0.85 ps on ``csr_araddr[7]`` at SS, and the
product inputs keep +122.1 ps of their budget at SS. The netlist with its SPEF gives the sign-off slacks
(+38.02 ps setup and +16.89 ps hold at SS, +7.00 ps hold at FF).

Hold margin, measured again
---------------------------

``make survey`` on the release 1.2 database put the flow's global-route hold estimate at most 5.6 ps
optimistic against sign-off on register paths at FF, under the 9 ps margin, and 10.0 ps at SS on an
endpoint with 107.6 ps of hold at sign-off (``g_lane[3].u_lane.u_pong.u_macro/raddr_in[2]``). Port paths
read up to 25.8 ps optimistic in the flow's two-corner session; they are repaired by ``corner_hold.tcl``,
one corner per session, and not by that session.

Release 1.1, built again
------------------------

``make signoff-1.1`` in a clean checkout of 106b54e with an empty ``build/`` (1 h 41 min on 8 cores,
with other runs beside it)
gave SIGNOFF PASS for release 1.0 (29 checks) and its ECO (30 checks), ``make eco-check`` PASS (worst
port hold 2.75 ps, largest pin net 2.59 fF), the own checks 9 of 9 and ``make views-check`` PASS on
release 1.1's views. Release 1.1's inputs are the same at cdeaff5 (CI step ``base_inputs``).

Development runs
----------------

- ``r12_run1`` recovered power with single-cell changes timed right after each change. After a change
  of master the timer drops the cell's net parasitics, so each change was timed about 30 ps fast at SS. A
  chain of OR gates in the counters was moved from SLVT to LVT and the block ended at -46.8 ps of setup
  in the flow's final report. Recovery now changes cells in batches and judges them only after a full
  estimate (``estimate_again``).
- ``r12_run2`` ended at +32.2 ps and SIGNOFF FAIL on ``electrical``: 180 pins over the 320 ps slew limit
  at SS, all loads of one buffer that recovery had stepped from BUFx5 to BUFx2. The estimate read it under
  the limit. The slew repair after recovery now keeps a 15% margin.
- ``r12_run3`` is the clean run of 724c3ff, released first as 1.2 (see above).
- ``r12_grt1``, ``r12_grt2`` and ``r12_grt3`` ran from placement or the tree to global route on
  ``r12_run3``'s build: recovery in the tree stage and port buffers held (``grt1``), the hold step kept
  off the ports' nets (``grt2``, 2,294 hold buffers, 167.3 um2), and hold repaired at global route only
  (``grt3``, 2,071, 150.9 um2). The hold-buffer counts of ``grt2`` and ``grt3`` came out the same in
  ``r12_run4`` and ``r12_final``.
- ``r12_run4`` is the clean run of 0815ed5 (``grt1`` and ``grt2``): SIGNOFF PASS, +31.9 ps setup, +6.0 ps
  hold (FF), 5,329.0 um2, 15.57 mW of logic power, largest pin net 2.31 fF, stage margins and the own
  checks 9 of 9 passed, 2,294 hold buffers.
- ``r12_final`` is the clean run of cdeaff5 (``grt3`` added).
