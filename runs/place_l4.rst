Placement at four lanes
=======================

First placement of the full RTL at 943 ps, four lanes, commit ff470ed with the flow of 4b7caa7 before
its counter fix. Slow corner, ideal clocks, placement parasitics, scan flops and clock gates in place.

.. code-block:: text

   repair_timing -repair_tns 100 -setup -verbose
   worst slack max -80.3
   tns max -2824.4
   Design area 6802 um^2 59% utilization.

All 48 failing endpoints were in the record counters. Their path starts at ``rec_tready`` (425 ps input
budget), forms ``record_event = rec_tvalid & rec_tready`` and enters the carry-in of each counter's 33-bit
add and its saturation select, about ten gates after the port. The divider stages met by 98 ps and the
lane's accumulate loop by 111 ps.

We changed ``lta_counters`` so that a single event only enables its counter and the increment is formed
from the counter value alone. The behaviour is unchanged, and the port now reaches the counters through
the enable path only. The next placement (five lanes) met timing with the fix in.

=========================  =========  =========
figure                     before     after
=========================  =========  =========
setup WNS at SS (ps)       -80.3      +105.7
setup TNS at SS (ps)       -2,824     0
=========================  =========  =========

The "after" column is the five-lane run recorded in the next note, so it also carries the lane change.
