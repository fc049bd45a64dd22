Bank straps in the power grid
=============================

The routed base layout passed every sign-off check but the static drop on VDD. With the block fed at
its 36 bump points on M9, the worst drop sat at the centre of a bank:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 376 s
           fail drop/VDD: 3.1893 % (at most 3), 22.3 mV at g_lane[1].u_lane.u_pong.u_macro (48.838, 121.296)
           pass drop/VSS: 2.9086 % (at most 3), 20.4 mV at g_lane[3].u_lane.u_pong.u_macro

Cause
-----

A bank counts as about 8.3 mW in the sign-off power, and its supply pins are M4 bars across the macro.
Only the core grid's M5 straps (pitch 5.4 um) reach those bars, so two straps of each rail cross a bank
of 8.36 um width. In the base drop map the cells around the worst bank sit at 18.9 mV at most, and the
bank itself at 22.3 mV, so about 3.4 mV of the drop is lost in the few straps and vias over the bank.
The VSS bank at ``g_lane[3].u_lane.u_pong`` shows the same step (15.1 mV around it, 20.4 mV at the bank).

Fix
---

The bank grid in ``flow/scripts/power_grid.tcl`` now lays its own M5 straps over every
``fakeregfile_128x64`` instance, 0.12 um wide at a 1.08 um pitch, and connects them to the M4 bars below
and to the core grid's M6 straps above. The core M5 straps now stop at the bank halo. The M6 to M9
grid and the bump points are unchanged. Counted on the floorplan database, each bank now has:

===================================  ==========  =========
per bank and rail                    base        this run
===================================  ==========  =========
M5 straps over the bank              2           8
M4 to M5 vias (cuts)                 88 (176)    352 (704)
M5 to M6 vias (cuts)                 12 to 14    48 to 56
===================================  ==========  =========

pdngen reports four M5 to M6 vias that it could not place (PDN-0110), all on VSS at y = 51.13 um, where a
core M5 strap ends 0.03 um inside an M6 strap at the edge of the lane 2 bank halo. Those straps still
reach M6 at their other crossings. ``flow/power/feed_points.py`` gives the same 72 feed points on the
new database as on the base, so the sign-off file's ``[power]`` table is kept.

Run
---

The variant ``pdn2`` was built from synthesis to GDS with ``make final FLOW_VARIANT=pdn2``. Global
routing had no overflow, and M5 lost 4% of its routing resource to the new straps (306,589 against
320,456), of which 11% was used. Detailed routing took seven passes and 39 minutes (36 in the base
run), and its markers fell alike (11,057, 1,243, 718, 16, 1, 1, 0). The flow's final report gave:

.. code-block:: text

   slow  setup wns    42.8 ps  tns       0.0 ps  hold wns    18.0 ps  tns       0.0 ps
   fast  setup wns   171.4 ps  tns       0.0 ps  hold wns     2.8 ps  tns       0.0 ps
   Design area 8500 um^2 64% utilization.

==============================  ===============  ===============
figure                          base             this run
==============================  ===============  ===============
IR drop, VDD (sign-off)         3.19% (22.3 mV)  2.63% (18.4 mV)
IR drop, VSS (sign-off)         2.91% (20.4 mV)  2.54% (17.8 mV)
IR drop, flow report, VDD/VSS   10.8 / 9.2 mV    9.3 / 6.9 mV
DRC markers (sign-off)          0                0
router markers                  0                0
setup WNS, slow (ps)            +19.3            +42.8
hold WNS, fast (ps)             +2.2             +2.8
design area (um2)               8,507 (64%)      8,500 (64%)
==============================  ===============  ===============

The flow's own drop figures feed the grid over all of its M9 pins, so they are lower than the sign-off
figures, which feed it at the bump points. The setup gain is placement noise, since the grid change
touches no lane logic.

Sign-off
--------

The groups grid, ir, routing, drc, lvs and macros were run on the routed database, with the base
sign-off file's feed points:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 184 s
   PASS  routing      6 of 6 items passed, 229 s
   FAIL  ir           2 of 3 items passed, 240 s
           fail pending/drop/VDD: nothing fails under the pending row rigaudon_lta:ir:drop/VDD: remove the row
   drop/VDD 2.6329 % (at most 3), 18.4 mV at g_lane[1].u_lane.u_pong.clock_buffer (55.566, 136.35)
   drop/VSS 2.5446 % (at most 3), 17.8 mV at g_lane[3].u_lane.u_pong.u_macro (9.472, 18.72)

Both drops now pass, and the ir group fails only because the pending row for the VDD drop still stands.
In the drop map the worst bank falls from 22.3 to 17.9 mV on VDD and from 20.4 to 17.8 mV on VSS. The
worst VDD point is now a clock buffer at the top edge of the die beside that bank, where the drop comes
from the M8 and M9 mesh between the bump columns, so the margin to the specification's 3% (21 mV) is
2.6 mV. grid, lvs and macros passed as well.

What was not run
----------------

The other sign-off groups (timing, power, electrical and the function checks among them) were not run
on this layout. The DRC deck ran on 36 of the die's 165 windows.
