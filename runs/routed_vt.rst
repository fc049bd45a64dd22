Threshold recovery on the routed database
=========================================

Run ``r12_vt`` is the five-lane layout with a last step in its final stage: on the routed and filled
database, ``flow/r12/scripts/routed_vt.tcl`` moves signal cells from LVT to their RVT twins where setup
and slew allow, and the final report and the GDS follow. Its stages up to routing are those of run
``r12_held`` (runs record "Held slots and lane enables"), whose stamps did not change, so the final stage
alone ran again (sources 1738d53, 6 threads).

Cause
-----

``r12_held`` met every limit but missed release 1.2's two power goals: 15.665 against 15.59 mW of logic
power and 99.106 against 99.03 mW in all. The power survey put the excess in its hold buffers, 2,355
against release 1.2's 2,071, and no hold buffer can go without routing again. At 943 ps most of the
block's logic has setup to spare: the 500 worst endpoints lay between 32.4 and 88.0 ps at SS. Every cell of the layout
was LVT but for 70 SLVT cells.

An ASAP7 cell and its RVT twin differ in the kit's LEFs only in the threshold layers of their blockages
(LVTN and LVTP against RVTN and RVTP): same outline, same pins, same metal, for all 212 cells. A move
therefore changes no wire, and the GDS is streamed again from the unchanged DEF with the RVT cell layouts.
In the TT libraries the RVT ``BUFx2`` has 3 to 4% less internal energy and 3% less input capacitance than
the LVT one, and the RVT ``SDFHx1`` 2.6% less clock-pin internal power and 3% less clock-pin capacitance,
with a clock-to-``QN`` delay 27% longer. The kit's leakage at TT is small (0.05 mW for all standard cells
of ``r12_held``), so the gain is internal and switching power.

Step
----

The final stage runs ``6_1_fill``, then the step, then the flow's final report and GDS with the RVT
libraries, LEF and GDS added to the flow's lists (``ASAP7_USE_VT``). The step runs five sessions, each with
one corner and one mode, the parasitics extracted by OpenRCX with the flow's rules and the SDC read after
them:

- swap, at SS in ``func``: the candidates are LVT cells with one output and an RVT twin, off the clock
  network, registers included; clock buffers, inverters and gates, ties, taps, fill and cells that no
  ``func`` path times are left alone. Each round moves every candidate whose outputs and input drivers
  keep 40 ps over the 90 ps floor, then takes back every move whose cell or drivers fell under the floor,
  or under their own slack where that was lower, or whose output net has a pin over 90% of the 320 ps
  slew limit and slower than before. The session writes the list of moved cells. It fails if the worst
  setup falls more than 1 ps under the floor or the slack before, or if slew violations rise.
- apply: reads the routed database afresh, moves the listed cells and writes it.
- hold, at FF in ``func`` and ``shift``, before and after: it fails where the worst hold fell by more than
  0.5 ps and lies under the flow's 9 ps hold margin.

The floor of 90 ps keeps every path under 90 ps on its cells, so the worst setup and the 500 worst
endpoints that the stage-margin check compares with the flow's estimates (32.4 to 88.0 ps on
``r12_held``) read the flow's own timing. A moved register's lighter clock pin shifts its leaf's clock
arrival, which the swap does not watch; it moved the worst setup by 0.54 ps.

Trials
------

Each trial ran on ``r12_held``'s routed database. Power is sign-off's ``power`` check alone (``signoff run
--only power`` on a scratch configuration), before ``r12_vt``'s full sign-off:

======================================================  =========  ============  ===========  ===========
trial                                                   cells in   setup at SS   power at TT  result
                                                        RVT        (ps)          (mW)
======================================================  =========  ============  ===========  ===========
``r12_held``, before                                    0          +32.40        99.106
floor 40 ps, setup only (a prototype of the script)     25,526     +31.88        98.691       not used
floor 30 ps                                             26,257     +30.01        not run      not used
floor 90 ps                                             21,592     +31.86        98.777       first stage
======================================================  =========  ============  ===========  ===========

The trials judged setup alone, and the 90 ps trial's list is the one the first full final stage took.
That stage wrote its database from the session that had extracted the
parasitics. Sign-off then found 2,639 corner-spacing markers of the router's check on M2 to M5, and in
the GDS 7,342 ``V1.M2.EN.2`` enclosures, 602 corner-to-corner spacings on M2 and M3, 4 ``V1.S.3`` spacings
and six wires of the database missing, none of which ``r12_held`` had: OpenRCX rewrites the database's wires in memory as it extracts.
It also left 97 pins over the slew limit at SS (``_42385_/A`` at 344.4 ps), and it had moved the
scan-enable tree and the scan links, which ``func`` does not time, so the flow's own final report, whose
SDC leaves ``scan_en`` free at 943 ps, read -58.1 ps at SS (``scan_en`` to the divider's clock gate,
-45.3 ps). Sign-off times ``scan_en`` only in ``shift``. The step now writes a list and applies it on a
fresh read, checks slew, and leaves untimed cells alone. A copy of the step without the slew take-back
fails with ``slew violations rose from 0 to 97``; the hold session fails on a stated worst hold of 30 ps
before the swap (``fell from 30.00 to 8.07 ps``); the apply step fails on a listed cell whose master is
not the LVT twin.

Results
-------

The step moves 21,222 of 32,889 candidates: 4,816 of the 6,869 registers, 4,451 ``INVx1``, 2,212
``BUFx2`` and the rest across 40 other cells (``build/flow/reports/asap7/rigaudon_lta/r12/routed_vt.txt``).
Setup at SS in ``func`` went from +32.40 to +31.86 ps and hold at FF from +6.04 to +8.07 ps, with no
slew violation. Sign-off of ``r12_vt``:

==============================  ==============  ==============
figure                          ``r12_held``    ``r12_vt``
==============================  ==============  ==============
verdict                         OPEN (goals)    PASS
setup, func SS                  +32.4 ps        +31.9 ps
hold, FF                        +6.0 ps         +8.1 ps
port hold, worst port path      +12.01 ps       +14.67 ps
port registers from the mean    32.3 ps         32.2 ps
power at TT                     99.106 mW       98.779 mW
logic power at TT               15.665 mW       15.338 mW
leakage                         1.339 mW        1.315 mW
cell area                       5,311.1 um2     5,311.1 um2
static IR drop, VDD and VSS     2.56%, 2.55%    2.56%, 2.54%
hold buffers                    2,355           2,355
==============================  ==============  ==============

The power survey (``make survey``) puts the saving in every class that holds moved cells: the register
clock pins 4.410 to 4.333 mW, the registers' other power 2.405 to 2.311 mW, the combinational logic 2.792
to 2.672 mW, the hold buffers 0.524 to 0.505 mW, and the clock tree buffers, which drive lighter clock
pins, 5.332 to 5.314 mW. The own checks give 9 of 9 (stage margins: placement +18.8, tree +16.3, global
route -43.1 ps against the 25 ps bar; RC correlation -9.6% to +5.6% signed mean on M2 to M6), ``make
r12-check`` passes port hold (+14.67 ps at ``prod_im[5]``, ``shift``, FF) and the pin nets (2.19 fF) and
fails the hold-buffer goal as before (2,355 and 171.7 um2, pending), and ``make views-check`` passes with
every model arc within tolerance (worst hold -0.92 ps at ``csr_bready``, SS). The gated transfers of
release 1.1's hold buffers, timed again at FF (``flow/r12/scripts/gate_skew.tcl``), give 256 of 1,248 over
5 ps (255 on ``r12_held``).

``make signoff-r12`` with ``SIGNOFF_ARGS=--record`` ran the sign-off and the steps after it. Its sign-off
gave SIGNOFF FAIL on ``goals`` alone, because the two pending rows of the power goals now had nothing
under them; with the rows taken out, ``signoff run`` again gives SIGNOFF PASS with 28 checks and renewed
the rows of ``runs/signoff.csv``. The views were written from the new database, and the layout picture
``runs/layout.png`` is ``r12_vt``'s.

The final stage took about 8 minutes on 6 threads (the swap under 2 minutes, the apply step and the
four hold sessions 2, the final report 2.5), and ``signoff run`` about 8 minutes.
