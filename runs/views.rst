Hand-off views
==============

The hand-off views of ``rigaudon_lta`` are written from the routed database of the final sign-off run
(``make signoff`` from a clean checkout, runs record "Final sign-off run") and read back in sessions of
their own. Every figure below comes from that database and is reproduced by:

.. code-block:: text

   make views-check VIEW_RESULTS=$PWD/build/flow/results/asap7/rigaudon_lta/base \
     VIEW_RUN="final run, sources f0b2c56"

``VIEW_RESULTS`` takes the views from a finished run as it stands. Without it, ``make views`` follows
the flow's own run, so any flow stage whose inputs have changed is rebuilt first. The results are copied
into ``build/views/source/`` with their checksums before anything is written. ``make views-check``
writes its figures to ``build/views/views_check.txt``, and the tables below are taken from it. The views
were first built and checked on the recorded sign-off run (sources 5c529ec), where every comparison
passed. On the final run the check fails on 22 arcs of the register port's read address, given below.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - written by
   * - GDS
     - ``rigaudon_lta.gds``
     - the flow's final stage, copied. The banks are the kit's abstracts and have no layout.
   * - LEF
     - ``rigaudon_lta.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - netlist
     - ``rigaudon_lta.v``
     - ``write_verilog`` without filler, decap, tap and antenna cells, with the scan chains and the
       clock tree
   * - power netlist
     - ``rigaudon_lta_pg.v``
     - ``write_verilog -include_pwr_gnd``, every cell
   * - Liberty
     - ``rigaudon_lta_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model``, one OpenROAD session per corner with only that corner's libraries
       loaded, then ``flow/views/finish_liberty.py``
   * - SPEF
     - ``rigaudon_lta_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the flow's OpenRCX extraction, copied under each corner's name
   * - SDC
     - ``rigaudon_lta_func.sdc``, ``rigaudon_lta_shift.sdc``
     - ``write_sdc`` at SS on the routed database after ``flow/constraints/func.sdc`` or ``shift.sdc``

The kit has one set of extraction rules, ``rcx_patterns.rules`` with a single process corner (model
index 0), and the flow's final stage extracts with it once. The three SPEF files are therefore the same
extraction. No extraction was run per corner, because the kit gives nothing to run it with.

The SDC files refer to register clock pins inside the block (``-reference_pin``), where the port
budgets are measured from, so they serve with the netlist and not with the Liberty view alone.

Timing model
------------

Each Liberty model is written in functional mode from ``flow/constraints/func.sdc``, with the port
delays, the port driver and the loads held back. An input delay that refers to a register pin crashes
OpenSTA once ``csr_clk`` is deleted, and ``csr_clk`` must go because ``write_timing_model`` gives arcs
only for clocks on ports. The ``csr_*`` pins are therefore timed against ``clk``. The model:

- includes the block's clock tree in every arc, and gives it as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` on ``clk``. With an ideal clock OpenSTA takes those paths off every arc, so
  the model must be timed with the clock propagated.
- carries no OCV derate and no clock uncertainty.
- has its input arcs found with the edge that ``BUFx2_ASAP7_75t_L``, the port driver of the
  functional constraints, gives into each pin. A first model gives the pin loads, and
  ``flow/views/port_slews.py`` looks the slews up in the corner's library. The driver's own delay is
  left to the chip. With an ideal edge instead, the model needed up to 8.9 ps less setup than the
  block at SS.
- has ``VDD`` and ``VSS`` as ``pg_pin`` groups with a ``voltage_map``, where ``write_timing_model``
  gives them as plain inputs, and the semicolon that it leaves off the ``area`` attribute.

The banks have a typical view only, which is used at every corner. Every model's header says so, and
marks any pin with a path that starts or ends at a bank as an estimate. A search from every input and to
every output found no such path at any corner, so no figure of the models rests on the bank view. The
bank paths inside the block remain estimates in sign-off.

Read-back
---------

``make views-check`` reads every view in a session of its own and fails on any miss, on a warning, and on
a step that does not finish. On the final run it gave:

.. code-block:: text

   netlist: 36724 instances, 457 ports as the LEF pins, 8 scan chains of 857 to 858 flops holding all 6859 scan flops
   power netlist: 78115 instances with VDD and VSS on every cell, 36724 of them with logic
   GDS: top rigaudon_lta, 101.364 x 140.310 um as the LEF size, 132 cells, without layout: fakeregfile_128x64
   Liberty SS: 457 pins as the LEF, 0.63 V 100.0 C as the SS cells, clock tree 252.50 to 352.00 ps, 0 pins marked as estimates
   Liberty TT: 457 pins as the LEF, 0.70 V 25.0 C as the TT cells, clock tree 189.67 to 261.40 ps, 0 pins marked as estimates
   Liberty FF: 457 pins as the LEF, 0.77 V 0.0 C as the FF cells, clock tree 153.76 to 209.73 ps, 0 pins marked as estimates
   SPEF SS on the routed database: 502 drivers without parasitics, all with an open output
   netlist, SPEF and func SDC at SS: worst setup slack 26.86 ps, worst hold slack 0.74 ps, 0 unconstrained endpoints (2 bounded by set_max_delay alone)
   netlist, SPEF and func SDC at FF: worst setup slack 166.63 ps, worst hold slack 4.20 ps, 0 unconstrained endpoints (2 bounded by set_max_delay alone)
   netlist, SPEF and shift SDC at SS: worst setup slack 444.88 ps, worst hold slack 0.10 ps, 0 unconstrained endpoints (2 bounded by set_max_delay alone)
   views-check: FAIL, 22 misses

The LEF and each Liberty model are read together in OpenROAD and linked as one instance. The netlist is
linked against the kit's LEFs and the block LEF, and its chains are traced from ``scan_in`` to
``scan_out`` through buffers, inverters and scan flops. The 502 drivers without parasitics are the clock
tree's dummy loads, whose outputs are open.

The netlist, SPEF and SDC read together give the worst setup and hold slacks at SS that sign-off gave on
the same run (+26.9 ps, +0.7 ps in ``func`` and +0.1 ps in ``shift``). At FF the session gives +4.2 ps of
hold where sign-off gives +3.0 ps. The two endpoints left out of the unconstrained count are the first
stages of the reset synchronizers, which only ``set_max_delay`` bounds.

Model against the block
-----------------------

The routed database with each corner's SPEF is timed under the model's own conditions: ``clk`` ideal at
its pin and propagated through the tree, the functional constraints without port delays and with
``csr_clk`` removed, ``BUFx2_ASAP7_75t_L`` on every input, 5 fF on every output, and neither OCV nor
uncertainty. The model is timed in a wrapper under the same conditions. For each pin, the figure is the
worst arrival less capture clock latency plus the check (setup, hold), or the arrival at the output
(clock to output), as ``write_timing_model`` takes it. The table gives the model's figure less the
block's over every pin with the arc.

The tolerance is 2 ps in the optimistic direction, and 2 ps or 3% of the figure in the pessimistic one.
The model lumps each port net onto its driver. At an input this shifts the driver's delay by a
picosecond or two either way. At an output the driver no longer sees the wire's resistance, so the model
can only come out later, by close to 3% on the longest port nets (``csr_clk_phase``, ``rec_tvalid``).
An optimistic error of 2 ps is under a tenth of the 28 ps setup uncertainty.

======  ===============  =====  =====================  ======================  =========
corner  figure           ports  lowest                 highest                 result
======  ===============  =====  =====================  ======================  =========
SS      setup            274    +0.08 (prod_im[2])     +4.40 (csr_araddr[0])   pass
SS      hold             272    -4.30 (csr_araddr[0])  -0.56 (prod_addr[17])   7 outside
SS      clock to output  175    +0.38 (rec_tdata[97])  +12.86 (csr_clk_phase)  pass
TT      setup            274    +0.07 (prod_im[2])     +4.27 (csr_araddr[0])   pass
TT      hold             272    -4.02 (csr_araddr[0])  -0.40 (prod_addr[17])   7 outside
TT      clock to output  175    +0.25 (rec_tdata[97])  +8.37 (csr_clk_phase)   pass
FF      setup            274    +0.05 (prod_addr[17])  +4.01 (csr_araddr[0])   1 outside
FF      hold             272    -3.65 (csr_araddr[0])  -0.29 (prod_addr[17])   7 outside
FF      clock to output  175    +0.17 (rec_tdata[97])  +5.89 (csr_clk_phase)   pass
======  ===============  =====  =====================  ======================  =========

.. code-block:: text

   MISS SS: hold at csr_araddr[0] is 89.45 ps in the model, 93.75 ps in the block
   MISS TT: hold at csr_araddr[0] is 73.51 ps in the model, 77.53 ps in the block
   MISS FF: setup at csr_araddr[0] is 128.96 ps in the model, 124.95 ps in the block
   MISS FF: hold at csr_araddr[0] is 68.04 ps in the model, 71.69 ps in the block
   views-check: FAIL, 22 misses

Every miss is on ``csr_araddr[6:0]``, and each of those pins is off in the same direction at setup and
hold: the model's setup is 3 to 4.4 ps higher and its hold 2.2 to 4.3 ps lower than the block's, as if the
model's data path from these pins were about 4 ps longer. On the recorded run the same pins were within
1.9 ps. The hold side is optimistic, so a chip that times the register port's read address with the
model must add 5 ps to its hold requirement there, or time it with the netlist and SPEF.

The cause is the wire between each of these pins and its port buffer. In the final run's SPEF the nets of
``csr_araddr[6:0]`` carry 6.3 to 7.9 fF, the largest of any port with an arc (under 1.1 fF on
``csr_wdata[19]`` and ``prod_re[24]``, and 0.3 fF on ``csr_araddr[0]`` in the recorded run), because
placement moved their port buffers away from the pins. The model lumps a port net onto its driver, so the
driver sees the whole wire capacitance and the model's input edge is slower than the block's. Keeping the
port buffers at their pins would remove it, but changes the layout and was not done in this release.

Port budgets
------------

The budgets are read from ``rigaudon_lta_func.sdc``: the ``clk`` period (943 ps), its setup uncertainty
(28 ps), and each port's maximum delay with its reference register. The clock arrival at that register
is taken from the block at SS under the model's conditions (312.3 ps). An input's setup on the SS
model, with the driver's delay, must not exceed the period less the uncertainty, the port delay and that
arrival. An output's clock to output must not exceed the period less the uncertainty and the port delay,
plus that arrival. The worst pin of each group:

==============  =============  =====  =======  ======  =====  ======
ports           worst port     delay  arrival  model   limit  margin
==============  =============  =====  =======  ======  =====  ======
product inputs  prod_addr[33]  613    312.3    -100.7  -10.3  +90.4
rec_tready      rec_tready     425    312.3    24.2    177.7  +153.5
prod_ready      prod_ready     613    312.3    489.4   614.3  +124.9
rec_tvalid      rec_tvalid     425    312.3    458.8   802.3  +343.6
rec_tdata       rec_tdata[90]  425    312.3    533.2   802.3  +269.2
rec_tlast       rec_tlast      425    312.3    483.5   802.3  +318.9
==============  =============  =====  =======  ======  =====  ======

``rec_tdata[95:92]`` are driven by constants and have no arc in the block or the model. These margins
are nominal, since the model carries no OCV. Sign-off checks the same budgets on the block with 5% OCV.

A failing check
---------------

On the recorded run, with the fall setup of ``prod_re[24]`` in ``rigaudon_lta_SS.lib`` lowered by 20 ps (from -121.90 to
-141.90), ``make views-check`` failed:

.. code-block:: text

   SS      setup            274    -9.85 (prod_re[24])     +1.57 (csr_araddr[6])   1 outside
   MISS SS: setup at prod_re[24] is -129.64 ps in the model, -119.79 ps in the block
   views-check: FAIL, 1 miss

The pin's worst setup moved to its rise edge, 9.85 ps below the block's. With ``rigaudon_lta_TT.lib``
cut after 3,000 lines, both sessions that read it stopped and the report counted them:

.. code-block:: text

   MISS library_TT: did not finish (Error: check_views.tcl, 267 STA-0164)
   MISS model_TT: did not finish (Error: 164 build/views7/rigaudon_lta_TT.lib line 3001, syntax error)

Both models were then written again, byte for byte as before, and the check passed.

Not checked
-----------

- The model has one clock-to-output table per pin, so its early arrival is its late one. On the final run it
  arrives up to 156 ps (SS) and 80 ps (FF) later than the block's earliest path, at ``csr_rresp[1]``. The chip's
  hold checks at the block's outputs must therefore rest on the port budgets, whose minimum delays
  sign-off checks on the block, and not on the model.
- The ``csr_*`` budgets, against ``csr_clk`` with two ``clk`` periods at the top, and the scan ports
  in shift mode are not checked on the model. The models cover the functional mode only.
- The model was compared at a 5 fF load only, and at the ``BUFx2_ASAP7_75t_L`` edge only.
- The power netlist was linked and its supplies checked, but no LVS was run on it. The GDS was checked
  for its top cell, its extent and cells without layout, not for DRC.
- No SPEF was extracted per corner, as the kit has one set of rules.

Run times
---------

On the recorded run, on two jobs of one thread each, ``make views`` took 1 min 57 s (a model session about 56 s, an SDC
session about 27 s, the layout views 6 s). ``make views-check`` took between 2 min 34 s and 3 min 56 s
over its last four runs, as the load of a flow run beside it changed, most of it in the three sessions
that time the routed database (about 95 s each).
