Boundary ECO
============

Release 1.0 passed sign-off, but its Liberty view failed ``make views-check`` on 22 arcs of
``csr_araddr[6:0]`` (runs record "Hand-off views"), and its hold at SS was +0.1 ps on ``scan_in[0]``.
Release 1.1 mends both with an ECO on release 1.0's routed database. The figures below come from the
ECO run of ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of cfc3295 with an empty
``build/``, which rebuilt release 1.0, applied the ECO to it and signed off both (runs record "Final
sign-off run" gives the release 1.0 figures, which this run reproduced). The run took 96 minutes on 8
cores, and every step passed: both sign-off runs, the port check, the own checks (9 of 9 on the ECO's
database), the views' read-back and the survey.

Survey of the release
---------------------

``eco/pin_nets.tcl`` reads every signal pin's net from the release database and its SPEF: the one cell
on it (the port buffer, or the hold buffer that repair put in front of it), the distance from the pin,
the routed length, the capacitance and the Elmore delay. ``eco/survey.py`` puts these beside the
model-less-block figure of every arc from ``make views-check`` at SS, TT and FF, and marks the arcs
outside the view's tolerance with the rule of ``flow/views/views_report.py``. The rows over the bound and
the first one under it follow (``make eco-survey``, ``build/eco/survey_release.rst``). The survey of the
ECO's database finds no arc outside tolerance and no pin net over the bound.

Model figure less the block's in ps, per corner (``*``: outside tolerance).

===============  =========  ===================  ===========  =======  ======  =========  =============  ===============  =======  =======  =======  =======
port             direction  port buffer          distance um  wire um  net fF  Elmore ps  buffer net fF  arc              SS       TT       FF       result
===============  =========  ===================  ===========  =======  ======  =========  =============  ===============  =======  =======  =======  =======
csr_araddr[0]    input      BUFx2_ASAP7_75t_L    38.3         40.2     7.95    8.42       0.21           setup            +4.40    +4.27    +4.01\*  outside
csr_araddr[0]    input      BUFx2_ASAP7_75t_L    38.3         40.2     7.95    8.42       0.21           hold             -4.30\*  -4.02\*  -3.65\*  outside
csr_araddr[3]    input      BUFx2_ASAP7_75t_L    38.2         41.9     7.88    6.74       0.56           setup            +2.55    +3.17    +3.15    within
csr_araddr[3]    input      BUFx2_ASAP7_75t_L    38.2         41.9     7.88    6.74       0.56           hold             -2.91\*  -2.66\*  -2.70\*  outside
csr_araddr[2]    input      BUFx2_ASAP7_75t_L    37.9         41.8     7.86    8.36       0.75           setup            +3.84    +4.26    +4.01    within
csr_araddr[2]    input      BUFx2_ASAP7_75t_L    37.9         41.8     7.86    8.36       0.75           hold             -4.19\*  -3.88\*  -3.63\*  outside
csr_araddr[1]    input      BUFx2_ASAP7_75t_L    37.9         39.8     7.24    7.66       0.22           setup            +3.90    +3.97    +3.70    within
csr_araddr[1]    input      BUFx2_ASAP7_75t_L    37.9         39.8     7.24    7.66       0.22           hold             -3.83\*  -3.62\*  -3.48\*  outside
csr_araddr[4]    input      BUFx2_ASAP7_75t_L    38.5         42.7     6.90    6.84       0.73           setup            +3.25    +3.56    +3.25    within
csr_araddr[4]    input      BUFx2_ASAP7_75t_L    38.5         42.7     6.90    6.84       0.73           hold             -3.16\*  -2.98\*  -2.94\*  outside
csr_araddr[6]    input      BUFx2_ASAP7_75t_L    38.2         41.6     6.55    6.39       1.02           setup            +2.62    +2.68    +3.07    within
csr_araddr[6]    input      BUFx2_ASAP7_75t_L    38.2         41.6     6.55    6.39       1.02           hold             -2.93\*  -2.86\*  -2.75\*  outside
csr_clk_phase    output     BUFx2_ASAP7_75t_L    37.8         38.6     6.45    3.49       0.62           clock to output  +12.86   +8.37    +5.89    within
csr_araddr[5]    input      BUFx2_ASAP7_75t_L    38.3         41.4     6.32    5.57       1.25           setup            +1.99    +2.14    +2.51    within
csr_araddr[5]    input      BUFx2_ASAP7_75t_L    38.3         41.4     6.32    5.57       1.25           hold             -2.68\*  -3.00\*  -2.18\*  outside
csr_araddr[7]    input      BUFx2_ASAP7_75t_L    37.9         41.2     6.18    3.83       1.39           setup            +1.43    +1.65    +1.91    within
csr_araddr[7]    input      BUFx2_ASAP7_75t_L    37.9         41.2     6.18    3.83       1.39           hold             -1.83    -1.88    -1.62    within
csr_awaddr[3]    input      BUFx2_ASAP7_75t_L    26.1         26.0     4.86    2.40       3.41           setup            +1.23    +1.14    +1.17    within
csr_awaddr[3]    input      BUFx2_ASAP7_75t_L    26.1         26.0     4.86    2.40       3.41           hold             -1.61    -1.37    -1.33    within
csr_awaddr[5]    input      BUFx2_ASAP7_75t_L    23.2         23.1     4.74    1.94       2.63           setup            +0.97    +0.92    +1.01    within
csr_awaddr[5]    input      BUFx2_ASAP7_75t_L    23.2         23.1     4.74    1.94       2.63           hold             -1.36    -1.15    -1.16    within
csr_awaddr[4]    input      BUFx2_ASAP7_75t_L    23.5         23.5     4.11    1.44       2.53           setup            +0.62    +0.50    +0.57    within
csr_awaddr[4]    input      BUFx2_ASAP7_75t_L    23.5         23.5     4.11    1.44       2.53           hold             -1.08    -0.94    -0.86    within
rec_tvalid       output     BUFx2_ASAP7_75t_L    26.7         26.8     3.63    1.39       0.55           clock to output  +10.33   +7.04    +4.99    within
csr_awaddr[2]    input      BUFx2_ASAP7_75t_L    25.9         25.9     3.60    1.61       2.71           setup            +0.72    +0.57    +0.63    within
csr_awaddr[2]    input      BUFx2_ASAP7_75t_L    25.9         25.9     3.60    1.61       2.71           hold             -1.19    -1.10    -0.93    within
prod_weight[17]  input      BUFx2_ASAP7_75t_L    14.3         14.2     2.59    0.96       0.17           setup            +0.57    +0.55    +0.47    within
prod_weight[17]  input      BUFx2_ASAP7_75t_L    14.3         14.2     2.59    0.96       0.17           hold             -1.06    -0.93    -0.76    within
===============  =========  ===================  ===========  =======  ======  =========  =============  ===============  =======  =======  =======  =======

- Every failing arc (21 holds and one setup at FF) is at an input whose pin net carries 6.3 fF or more,
  with 38 um of wire between the pin and the buffer. Placement left those buffers at the register block, above lane 3's
  ping bank, which covers the pins from 32.6 to 40.9 um.
- The drift follows the pin net's Elmore delay (correlation -0.99 with the hold figure at every corner)
  better than its capacitance (-0.92). ``csr_araddr[7]`` has 6.18 fF but a route of 878 ohm against 1,325
  to 1,476 ohm on the failing ones, and passes at 94% of its tolerance.
- A line through the share of tolerance used against capacitance reaches the full tolerance at 4.58 fF,
  with a scatter of 0.57 fF. The bound in the specification (section "Port buffers") is that load less
  twice the scatter, 3.4 fF, and 14 ports were over it.
- The worst hold paths from the ports were ``scan_in[0]`` at SS (+0.10 ps in ``shift``, +0.74 ps in
  ``func``, into the first flop of chain 0 in lane 2 through 123 ps of input slew) and ``prod_valid[4]``
  at FF (+2.81 ps in ``shift``, +3.05 ps in ``func``). Each was timed in a session of its own with one
  corner's libraries and the SPEF (``eco/port_timing.tcl``), and agreed with sign-off to 0.01 ps.

The ECO
-------

``make eco`` plans from the survey and edits the release database in three sessions:

- ``eco/plan.py`` lists the 14 buffers over the bound, one hold cell for each port path under 2.5 ps
  (2 ps and a margin) in any mode at SS or FF, and the released nets of ``eco/freed_nets.txt``.
- ``eco/eco.tcl`` starts an incremental global route, clears the fill in a window at each pin, moves each
  buffer to the core edge facing its pin, inserts a BUFx2 behind ``scan_in[0]``'s buffer, and legalizes
  only these cells. A placement blockage keeps them 2.5 um clear of each bank's pin side, and a site of
  padding keeps them apart. It then destroys the wires of every net that they touch and ends the global
  route.
- ``eco/route_touched.py`` routes the touched nets in a scratch copy, in which each other net near them
  is a special net made of its released wire, and copies the new wires into the ECO database.
- ``eco/finish.tcl`` checks antennas and connectivity and refills the cleared sites. The flow's own final
  stage then extracts the SPEF and writes the GDS, as for the release.

Lines from the ECO's logs (``build/eco/route/``):

.. code-block:: text

   plan: PASS 14 port buffers to move, 1 hold cells to add, 4 released nets to reroute
   move csr_araddr[0] input656 from 33.426 38.070 toward 33.324 2.160, 81 fillers cleared
   hold scan_in[0] eco_hold_scan_in_0_6399 BUFx2_ASAP7_75t_L before g_lane[2].u_lane.fetch_re[10]$_DFFE_PP_/SI
   Total cells:                      15
   Total Placement Failures:          0
   max displacement            8.3 u
   placed input656 at 25.866 2.160
   placed hold4909 at 2.538 3.240
   eco: 6681 nets held near the touched ones as special wires
   eco: round 1, 34 nets routed, 0 violations
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 392 filler instances.

Attempts
--------

- ``detailed_route`` on the released database, with guides on all nets, rerouted the whole block. With
  guides on the touched nets alone it still took every routed net as its own. It reported 691 violations
  after the first pass, almost all clock nets with a non-default rule against the M1 and M2 rails, which
  the release's sign-off DRC and routing checks pass. After two passes sign-off's frozen check counted 145
  rerouted nets. It was stopped.
- In a scratch copy with the other wires as obstructions, the legalizer packed eight buffers into the
  strip beside lane 3's ping bank pins, and two output pins had no access (two M2 shorts). Freeing the
  bank read-data net in the way did not converge (10 violations at the bank pin). The blockage and the
  padding above put the buffers 3 to 6 um further west, and all 30 nets routed clean.
- Sign-off's routing check then found one M2 corner spacing against an obstruction, which the router
  does not hold an obstruction to. With the other wires as special nets the router crashed twice while
  reading or writing back pin data (fixed by taking the held nets off their cell pins in the scratch copy
  only), and sign-off found three corner spacings on M2 and M3. The router does not hold its new wires
  to corner spacing against fixed wires either. The three nets were freed and rerouted, which left one
  more on a freed net. The fourth net freed is the last of ``eco/freed_nets.txt``.

Results
-------

Both columns come from the same run. The release 1.0 database it rebuilt has the SHA-256 of the released
one (0b70e602...), and its GDS differs only in the date fields of its records.

==========================================  ==============================  ==============================
figure                                      release 1.0                     release 1.1 (ECO)
==========================================  ==============================  ==============================
pin nets over 3.4 fF                        14, 3.60 to 7.95 fF             none, largest 2.59 fF
                                                                            (``prod_weight[17]``, untouched)
pin nets of the 14 ports                    3.60 to 7.95 fF, 23 to 43 um    0.20 to 1.72 fF, 2 to 10 um
``make views-check``, arcs outside          VIEWS_BEFORE                    VIEWS_AFTER
worst port hold, ``func`` SS                +0.74 ps (``scan_in[0]``)       +13.83 ps (``scan_in[1]``)
worst port hold, ``func`` FF                +3.05 ps (``prod_valid[4]``)    +3.01 ps (``prod_valid[4]``)
worst port hold, ``shift`` SS               +0.10 ps (``scan_in[0]``)       +12.93 ps (``scan_in[1]``)
worst port hold, ``shift`` FF               +2.81 ps (``prod_valid[4]``)    +2.75 ps (``prod_valid[4]``)
``make views-check``, arcs outside          22 on 7 ports (hold at SS, TT   none at SS, TT and FF (worst
                                            and FF, one setup at FF)        hold -1.06 ps, tolerance 2 ps)
``scan_in[0]`` hold, ``func`` SS and FF     +0.74 and +5.71 ps              +14.73 and +9.80 ps
setup WNS, ``func`` SS (sign-off)           +26.86 ps                       +29.88 ps
hold WNS, every mode and corner (sign-off)  +0.10 ps (``shift``, SS)        +2.75 ps (``shift``, FF)
cells moved, added, removed                                                 14, 1, 0
nets rerouted                                                               34
router violations, DRC beyond stock rules   0, 0                            0, 0
die area                                    14,222 um2                      14,222 um2
cell area                                   5,408.39 um2                    5,408.47 um2
utilization                                 62.8%                           62.8%
IR drop, worst rail                         2.54%                           2.54%
power at TT (estimate)                      99.85 mW                        99.85 mW
sign-off verdict                            SIGNOFF PASS (29 checks)        SIGNOFF PASS (29 checks)
==========================================  ==============================  ==============================

``signoff run signoff/rigaudon_lta_eco.toml --release`` at the release commit 5fdd0c7 ("Release 1.1"),
on this run's build, gave SIGNOFF PASS with 30 checks, the record included (17 of 17 figures within 2%).

The ECO's own timing (``make eco-check``, one corner a session) agreed with sign-off to 0.01 ps on the
worst setup and hold path of each mode at SS and FF. Its check fails on the release database (two hold
misses on ``scan_in[0]`` and 14 pin nets over the bound), which is the bad input it was seen to fail on.

Unchecked and open
------------------

- The router does not check corner spacing against the held wires, so each freed net in
  ``eco/freed_nets.txt`` was found by sign-off's routing check, not by the ECO itself. A change to the
  ECO's placement or routing will need that list found again.
- The ECO's setup at SS moved from +26.9 to +29.9 ps at the same endpoint, through the launch flop's
  output net. We did not trace which rerouted wire changed its coupling.
