Synthesized cell count by lane count
====================================

Counted by ``make cell-counts`` from the Yosys statistics of each synthesis (every cell of the
netlist, banks and ties included, before scan and placement).

=====  ==========  ===============  =====
lanes  cells       cell area (um2)  banks
=====  ==========  ===============  =====
3      26,661      5,350            6
4      28,964      6,230            8
5      31,432      7,110            10
=====  ==========  ===============  =====

The count nearest 48,000 instances is at 5 lanes (31,432 cells).
