Power and area recovery
=======================

Release 1.2 is the release 1.1 RTL built again by its own flow (``flow/r12``), with the causes that the
survey found on release 1.1 taken out (runs record "Power and area survey"). Every release 1.2 figure
below comes from one run of ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 724c3ff
with an empty ``build/`` (run ``r12_final``). The flow took 1 h 13 min on 8 cores, sign-off 5 min, and
the whole target 1 h 42 min. It ended with exit status 2, because ``make r12-check`` and the own checks
report the misses below. Release 1.1
figures come from its ECO's sign-off in the clean run of cfc3295 (runs record "Boundary ECO").

What changed
------------

- Clock tree. The gates are grouped within 20 um and the tree gets no dummy loads (``CTS_ARGS`` in
  ``flow/r12/config.mk``). The clock-gate study that chose this is summarized below.
- Hold. The flow repairs register paths to a 9 ps margin. Port paths and the crossings between ``clk``
  and ``csr_clk`` are left out of that repair in the flow's SDC (``flow/r12/flow.sdc``) and repaired after
  global routing by ``flow/r12/scripts/corner_hold.tcl``, one mode and one corner per session.
- Power recovery. ``flow/r12/scripts/recover_power.tcl`` runs in the global-route stage ahead of the
  stage's repairs, with a 46.5 ps floor. The global-route repair brings every endpoint to 40 ps.
- Port buffers. Placement puts each one on the core edge facing its pin.

The derivations are in the specification, section "Power and area recovery".

Results
-------

==========================================  ====================  ====================  ================
figure                                      release 1.1           release 1.2           goal
==========================================  ====================  ====================  ================
setup, func SS                              +29.9 ps              +33.5 ps              +21.9 ps
hold, worst of all modes and corners        +2.7 ps (shift FF)    +6.7 ps (FF)          0
port hold, worst at SS and FF               +2.75 ps              +8.28 ps (shift FF)   2 ps
cell area (sign-off)                        5,408.5 um2           5,326.7 um2           below 5,408.5
placed standard cells                       36,715                34,923
hold buffers                                3,838 (279.8 um2)     2,331 (170.0 um2)     1,919, 140 um2
SLVT share                                  5.57%                 0.20%                 5.6%
sign-off power at TT                        99.85 mW              99.01 mW              99.03 mW
logic power (less the banks)                16.41 mW              15.58 mW              15.59 mW
  clock                                     6.08 mW               5.44 mW
  sequential                                6.79 mW               6.84 mW
  combinational                             3.54 mW               3.30 mW
leakage                                     1.356 mW              1.339 mW              below 1.356
largest pin net                             2.59 fF               4.24 fF               3.4 fF
port registers from the mean, func SS       44.4 ps               35.4 ps               40 ps
clock-pin slew at TT                        35.3 ps               36.5 ps               60 ps
IR drop                                     2.54%                 2.53%                 3%
wire length                                 195.5 mm              194.2 mm
==========================================  ====================  ====================  ================

Sign-off of release 1.2: SIGNOFF PASS (28 checks, goals 9 of 9, record written). ``signoff run
signoff/rigaudon_lta_r12.toml --release`` at the commit "Release 1.2" (efccaae) on the same build gave
SIGNOFF PASS (29 checks, record 18 of 18); the project's own misses below are not sign-off checks. Logic power is
sign-off's power less its bank figure (83.44 mW in both releases); the breakdown rows are sign-off's own
groups. Leakage includes the banks' view. Logic power fell by 5.1%, of which the clock tree gives 0.64 mW.

Setup and hold of release 1.2 at sign-off, per mode and corner:

======  ===========  ==========  ===========  ==========
corner  func setup   func hold   shift setup  shift hold
======  ===========  ==========  ===========  ==========
SS      +33.5 ps     +18.4 ps    +435.9 ps    +17.8 ps
TT      +121.8 ps    +13.2 ps    +456.6 ps    +13.0 ps
FF      +166.0 ps    +6.7 ps     +467.3 ps    +6.7 ps
======  ===========  ==========  ===========  ==========

Logic power at TT on the workload, split by ``make survey`` (``survey/power_split.py`` on sign-off's
``power/instances.tsv``; release 1.2's split was run on the ``r12_final`` build after ``survey/power_trace.tcl``
learned to file the ``corner_hold_*`` cells as hold buffers), in mW:

================================  ===========  ===========
class                             release 1.1  release 1.2
================================  ===========  ===========
clock tree buffers and inverters  5.967        5.327
clock gates                       0.110        0.110
register clock pins               4.403        4.403
registers, less their clock pins  2.391        2.434
combinational logic               2.844        2.793
hold buffers                      0.604        0.425
port buffers                      0.093        0.083
leakage, LVT / SLVT               0.049/0.019  0.050/0.001
logic                             16.413       15.575
================================  ===========  ===========

The tree lost 504 cells (its dummy loads and a few buffers) and 0.64 mW, and the hold buffers 0.18 mW.
Recovery moved 1,766 cells from SLVT to LVT and made 2,817 one-step drive reductions; combinational
power fell by only 0.05 mW, because the global-route repair and the hold step added cells again.

Hold buffers by class (``flow/reports/hold_buffer_classes.tcl``, which now also counts the
``corner_hold_*`` cells):

==========  ==============  ==============
class       release 1.1     release 1.2
==========  ==============  ==============
scan link   287 (20.9 um2)  181 (13.2 um2)
macro pin   68 (5.0 um2)    5 (0.4 um2)
port        892 (65.0 um2)  686 (50.0 um2)
functional  2,591 (188.9)   1,459 (106.4)
total       3,838 (279.8)   2,331 (170.0)
==========  ==============  ==============

Of release 1.2's buffers, 1,346 came from the clock tree stage's repair, 220 from the global-route
repair and 765 from ``corner_hold.tcl`` (512 endpoints under target in its first round, 25 in the second,
none in the third).

Clock gates
-----------

The transfers that carried functional hold buffers in release 1.1 were listed from its routed database
by ``survey/hold_transfers.tcl`` and ``survey/transfer_pairs.py`` (1,249 register pairs,
``runs/gate_latency/transfers_r11.txt``). ``flow/r12/scripts/gate_skew.tcl`` timed them at FF with
sign-off's SPEF on both releases and wrote the latency of every gate (``runs/gate_latency/``):

=====================  =============  =============
capture less launch    release 1.1    release 1.2
=====================  =============  =============
0 ps or less           197            537
0 to 5 ps              336            516
5 to 10 ps             97             15
10 to 20 ps            232            23
20 ps and more         387            158
over 5 ps              716            196
=====================  =============  =============

Of the 196 over 5 ps, 133 are launched by the ``csr_clk`` branch (``_51063_``, 22 to 35 ps) and 36 by
the product input registers' gate (``_51055_``), both left out of balancing by the plan. The target of at
most 5 ps for every such transfer is not met.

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

``FLOW_VARIANT=r12 checks/run_all.sh`` in the same run gave 8 of 9:

.. code-block:: text

   scan_flush       PASS   8 chains, 6859 flops (lengths 857/857/858/857/857/858/857/858)
   vt_mix           PASS   SLVT 0.20% of 34923 standard-cell instances
   clock_tree       PASS   worst tree slew ps SS 65.6, TT 45.2, FF 34.8; TT register skew 63.5 ps
   utilization      PASS   final 62.2%, start 54.1% (target 54%), cell density 61.9%
   rc_correlation   PASS   5 layers within 10% signed mean wire delay error, worst M5 +4.7%
   stage_margins    FAIL   over 500 endpoints (ps, mean of estimate less margin less sign-off)

The three start-up simulations passed too. The stage margins, measured on this run, with the margins of
``flow/r12/stage_margins.toml``:

.. code-block:: text

   stage         database   found   est-so  stdev  margin  optimism  limit  result
   placement     3_place      500    102.4   26.6    95.0       7.4   25.0  PASS
   clock_tree    4_cts        500     71.9   33.0    10.0      61.9   25.0  FAIL
   global_route  5_1_grt      500     -1.2    7.8    40.0     -41.2   25.0  PASS

The clock-tree stage fails. Power recovery runs in the global-route stage, after ``4_cts.odb`` is
written, and brings many paths down toward its floor, so the 500 worst sign-off endpoints now include
paths that the tree stage saw with far more slack. This is the case of the design review's finding P3,
which the plan met by running recovery before the database of its own stage, and that covers the
global-route stage only. Taking the measured 70 ps as the tree stage's margin would size those paths up
again at the tree. Recovering at the tree stage too, before its database, is the fix we would try next;
it was not run. The global-route estimate's spread (7.8 ps) is close to release 1.1's 8.2 ps, on which
the recovery floor rests. The RC fit of the platform was not changed and still passes on this run.

Views
-----

``make views-check`` on release 1.2's views (written by the same run) passed. Every model arc lies
within its tolerance at SS, TT and FF, the worst being hold -1.25 ps on ``prod_im[58]`` at SS, and the
product inputs keep +82.9 ps of their budget at SS. The two ports over the pin-net bound stay within the
tolerance. The netlist with its SPEF gives the sign-off slacks (+33.48 ps setup and +18.44 ps hold at SS,
+6.67 ps hold at FF).

Hold margin, measured again
---------------------------

``make survey`` on the release 1.2 database put the flow's global-route hold estimate at most 7.1 ps
optimistic against sign-off at FF, under the 9 ps margin, and 12.5 ps at SS on an endpoint with
48.7 ps of hold at sign-off (``g_lane[3].u_lane.input_re[6]``).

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
- ``r12_final`` is the clean run of 724c3ff.

What was not met
----------------

- Hold buffers: 2,331 and 170.0 um2 against 1,919 and 140 um2. The product inputs need about 20 ps of
  delay each at FF (the SDC's 8 ps hold uncertainty, 5 ps of hold time and 11 ps of target, against a
  skid register clocked 9 ps after the reference), about two buffers for each of 206 pins. The
  functional class fell by 44%, and what remains is mostly launched by the ``csr_clk`` branch and the
  product input gate. Attempts: tree settings and a 9 ps margin (``r12_run1``, 2,404), port and crossing
  hold timed one corner per session (``r12_run2``, 2,359), and gate cloning and branch delays (study
  above, rejected on clock power or no gain).
- Pin nets: ``prod_addr[44]`` (4.24 fF) and ``prod_addr[40]`` (4.10 fF) are over the 3.4 fF bound. Their
  buffers were placed facing their pins on the west edge, where 206 product pins share the rows, and the
  legalizer moved them 17 um in. ``make views-check`` was run on the views of this run, see below.
- Gated transfers over 5 ps at FF: 196 of 1,249, as above.
