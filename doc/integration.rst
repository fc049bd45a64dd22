Rigaudon-LTA integration notes
==============================

Rigaudon-LTA is one flat hard block, ``rigaudon_lta``, placed once at the end of each X-engine slice. It
takes its products from the slice's cross-multiply array on the west edge, sends records east on
AXI4-Stream, and is configured over AXI4-Lite on the south edge. These notes say how to connect it. The
behaviour at the ports is defined in the Rigaudon-LTA interface note.

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - north
     - ``clk``, ``rst_n``, ``rst_csr_n``, ``scan_en``, ``scan_in``, ``scan_out``
   * - west
     - ``prod_valid``, ``prod_re``, ``prod_im``, ``prod_weight``, ``prod_addr``, ``prod_tag``,
       ``prod_ready``, in lane order from north to south
   * - east
     - ``rec_tvalid``, ``rec_tdata``, ``rec_tlast``, ``rec_tready``
   * - south
     - ``csr_*`` (AXI4-Lite), ``csr_clk_phase``
   * - top (M8, M9)
     - ``VDD``, ``VSS``

Clock
-----

The block has one clock pin, ``clk``, at 943 ps in functional mode and 10 ns in scan shift. It builds its
own tree from the pin, so the chip delivers ``clk`` to the pin with the latency that its own tree plans for
the block. The Liberty view gives the block's insertion delay.

``csr_clk`` is made inside the block and never leaves it. Only ``csr_clk_phase`` shows it. The register
interconnect that drives the ``csr_*`` pins runs on ``clk`` and uses ``csr_clk_phase`` as the clock enable
of every flop that drives or samples a ``csr_*`` pin. Its flops therefore move on the same edges as the
block's register flops, and each path between them and the block's ``csr_*`` pins has two ``clk`` periods.
The block's timing model relates the ``csr_*`` pins to ``clk``, so the chip's SDC declares these paths as
multicycle paths of two periods for setup (and one for hold), with the enable as the written reason.
``csr_clk_phase`` itself is a single-period ``clk`` output and reaches the interconnect's enables in one
cycle.

After power-up the phase is known only once both resets have been asserted together, so the chip asserts
them together at power-up. Later each reset can be used alone without disturbing the phase, and an
interconnect that runs on ``csr_clk_phase`` keeps running through a register reset of the block.

Resets
------

``rst_n`` (core) and ``rst_csr_n`` (registers) are active low and asynchronous at the pin. Each has its own
two-stage synchronizer inside the block, so the chip needs no synchronizer of its own. The minimum lengths
and the effect of each reset alone are given in the interface note.

- A core reset alone clears the datapath, the counters and the integration number, keeps the register
  settings, and is followed by a 128-cycle clear of the banks.
- A register reset alone returns the registers to their defaults, which disables the product port until
  software sets ``CONTROL.ENABLE`` again.
- The interconnect should take its own reset from ``rst_csr_n`` through its own synchronizer.

Port budgets
------------

Every budget counts from the mean ``clk`` arrival at the block's registers. The driver of every input is
taken as ``BUFx2_ASAP7_75t_L`` and the load of every output as 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - interface
     - clock
     - outside
     - inside
     - note
   * - product inputs
     - ``clk``
     - 613 ps
     - 330 ps
     - each input straight into its port flop
   * - ``prod_ready``
     - ``clk``
     - 613 ps
     - 330 ps
     - straight from a flop, used combinationally by the array's stall logic
   * - record port, both directions
     - ``clk``
     - 425 ps
     - 518 ps
     - registered ``rec_tvalid`` and ``rec_tdata``
   * - AXI4-Lite, both directions
     - ``csr_clk``
     - 755 ps
     - 1,131 ps
     - timed against the mean arrival at the register flops
   * - ``csr_clk_phase``
     - ``clk``
     - 613 ps
     - 330 ps
     - straight from the divider's phase flop
   * - scan ports (shift)
     - ``clk``
     - 4 ns
     - 6 ns
     - scan outputs also get an output delay in functional mode

The cross-multiply array drives the products from its last adder and uses ``prod_ready`` combinationally,
so the chip must route the west edge with the array abutted or close to it. The block keeps its port flops
at the pins, and the skew of those flops to the mean is held within the sign-off limit.

Scan
----

The block has eight scan chains, stitched after placement, with ``scan_in[7:0]`` and ``scan_out[7:0]`` at
the north edge. ``scan_en`` shifts them at 10 ns and opens every clock gate inside the block, the
register-clock gate included. In functional mode ``scan_en`` must be held low. The SRAM banks are not in
the chains, and the netlist handed over contains the stitched chains.

Power
-----

``VDD`` and ``VSS`` come out as a mesh on M8 and M9 over the whole block, and the chip's grid connects to it
from above. Signals stay on M1 to M7, so the chip can route over the block only on M8 and above where its own
grid allows. The block's static IR-drop limit of 3% per rail is its own share, measured from feed points on
a regular pitch on M9 that stand for the chip's bumps. The chip's grid drop down to those points adds to
it and must come out of the chip's own share. Each SRAM bank is taken as 2.5 mW (an estimate).

Views
-----

The views are written from the routed block by ``make views`` into ``build/views/`` and read back by
``make views-check``.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - view
     - file
     - source
   * - GDS
     - ``rigaudon_lta.gds``
     - final layout, the SRAM macros as the kit's abstracts
   * - LEF
     - ``rigaudon_lta.lef``
     - abstract of the routed block, pins on their edges, VDD and VSS
   * - netlist
     - ``rigaudon_lta.v``, ``rigaudon_lta_pg.v``
     - final netlist with scan chains and clock tree; the second keeps supplies and physical cells
   * - SPEF
     - ``rigaudon_lta.spef``
     - OpenRCX extraction of the routed block, one set of rules for every corner
   * - Liberty
     - ``rigaudon_lta_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model per corner, each written in a session with only that corner's libraries loaded
   * - SDC
     - ``rigaudon_lta.sdc``
     - the block's functional constraints as used in sign-off; the shift constraints stay in
       ``flow/constraints/shift.sdc``

The models are written without a port driving cell and with the block's clock tree propagated, so every
clock-to-output and setup figure includes the block's insertion delay (229 to 328 ps at SS). The register
clock is made inside the block, so the models time the ``csr_*`` pins against ``clk``. The chip's
constraints must give those paths two ``clk`` periods for setup and one for hold, on the ``clk`` edges that
``csr_clk_phase`` marks. The SRAM paths rest on a typical-only view at every corner.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - SS model, 5 fF load (first routed block)
     - figure
     - limit
   * - ``clk`` to ``prod_ready``
     - 461 ps
     - 943 - 613 + insertion
   * - ``clk`` to ``rec_tvalid``
     - 445 ps
     - 943 - 425 + insertion
   * - ``prod_valid`` setup
     - -127 ps
     -
   * - ``rec_tready`` setup
     - 45 ps
     -

The SPEF leaves 510 drivers unannotated when read onto the written netlist, which has not been looked
into. The hand-off SDC carries ``-reference_pin`` on register clock pins inside the block, so it serves
with the netlist and not with the Liberty view alone.

The kit set-up scripts, the block's sign-off configuration and the RC correlation and stage-margin records
are handed over with the views.
