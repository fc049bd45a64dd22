Boundary ECO
============

Release 1.0 passed sign-off, but its Liberty view failed ``make views-check`` on 22 arcs of
``csr_araddr[6:0]`` (runs record "Hand-off views"), and its hold at SS was +0.1 ps on ``scan_in[0]``.
Release 1.1 mends both with an ECO on release 1.0's routed database. The figures below come from the
ECO run of ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of RUN_COMMIT with an empty
``build/``, which rebuilt release 1.0, applied the ECO to it and signed off both (runs record "Final
sign-off run" gives the release 1.0 figures, which this run reproduced).

Survey of the release
---------------------

``eco/pin_nets.tcl`` reads every signal pin's net from the release database and its SPEF: the one cell
on it (the port buffer, or the hold buffer that repair put in front of it), the distance from the pin,
the routed length, the capacitance and the Elmore delay. ``eco/survey.py`` puts these beside the
model-less-block figure of every arc from ``make views-check`` at SS, TT and FF, and marks the arcs
outside the view's tolerance with the rule of ``flow/views/views_report.py``. The rows over the bound and
the first one under it (``make eco-survey``, ``build/eco/survey_release.rst``):

SURVEY_TABLE

- Every failing arc is a hold at an input whose pin net carries 6.3 fF or more, with 38 um of wire
  between the pin and the buffer. Placement left those buffers at the register block, above lane 3's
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

ECO_TOOL_LINES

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

BEFORE_AFTER

Unchecked and open
------------------

- The router does not check corner spacing against the held wires, so each freed net in
  ``eco/freed_nets.txt`` was found by sign-off's routing check, not by the ECO itself. A change to the
  ECO's placement or routing will need that list found again.
- The ECO's setup at SS moved from +26.9 to +29.9 ps at the same endpoint, through the launch flop's
  output net. We did not trace which rerouted wire changed its coupling.
