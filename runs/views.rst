Hand-off views
==============

The hand-off views of ``rigaudon_lta`` were written from the routed database of the recorded sign-off
run, sources 5c529ec (the base run, ``build/flow/results/asap7/rigaudon_lta/base``), and read back in
sessions of their own. Every figure below comes from that database and is reproduced by:

.. code-block:: text

   make views VIEW_RESULTS=$PWD/build/flow/results/asap7/rigaudon_lta/base \
     VIEW_RUN="recorded sign-off run, sources 5c529ec"
   make views-check VIEW_RESULTS=$PWD/build/flow/results/asap7/rigaudon_lta/base \
     VIEW_RUN="recorded sign-off run, sources 5c529ec"

``VIEW_RESULTS`` takes the views from a finished run as it stands. Without it, ``make views`` follows
the flow's own run, so any flow stage whose inputs have changed is rebuilt first. The results are copied
into ``build/views/source/`` with their checksums before anything is written. ``make views-check``
writes its figures to ``build/views/views_check.txt``, and the tables below are taken from it. When the
views are rebuilt from a new run, that file gives the new figures in the same form. This run wrote to
``build/views7`` (``VIEWS=build/views7``).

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
a step that does not finish. It gave:

.. code-block:: text

   netlist: 39305 instances, 457 ports as the LEF pins, 8 scan chains of 852 to 853 flops holding all 6819 scan flops
   power netlist: 79626 instances with VDD and VSS on every cell, 39305 of them with logic
   GDS: top rigaudon_lta, 101.260 x 140.164 um as the LEF size, 130 cells, without layout: fakeregfile_128x64
   Liberty SS: 457 pins as the LEF, 0.63 V 100.0 C as the SS cells, clock tree 258.63 to 339.76 ps, 0 pins marked as estimates
   Liberty TT: 457 pins as the LEF, 0.70 V 25.0 C as the TT cells, clock tree 193.52 to 254.03 ps, 0 pins marked as estimates
   Liberty FF: 457 pins as the LEF, 0.77 V 0.0 C as the FF cells, clock tree 156.57 to 205.91 ps, 0 pins marked as estimates
   SPEF SS on the routed database: 505 drivers without parasitics, all with an open output
   netlist, SPEF and func SDC at SS: worst setup slack 42.85 ps, worst hold slack 20.20 ps, 0 unconstrained endpoints (2 bounded by set_max_delay alone)
   netlist, SPEF and func SDC at FF: worst setup slack 168.35 ps, worst hold slack 2.85 ps, 0 unconstrained endpoints (2 bounded by set_max_delay alone)
   netlist, SPEF and shift SDC at SS: worst setup slack 451.02 ps, worst hold slack 20.20 ps, 0 unconstrained endpoints (2 bounded by set_max_delay alone)
   views-check: PASS

The LEF and each Liberty model are read together in OpenROAD and linked as one instance. The netlist is
linked against the kit's LEFs and the block LEF, and its chains are traced from ``scan_in`` to
``scan_out`` through buffers, inverters and scan flops. The 505 drivers without parasitics are the clock
tree's dummy loads, whose outputs are open. The Rigaudon-LTA integration notes had left 510 of them on
the first routed block unexplained.

The netlist, SPEF and SDC read together give the worst setup slack at SS and hold slack at FF that
sign-off gave on the same run (+42.8 ps and +2.8 ps), which we compared by eye. The two endpoints left
out of the unconstrained count are the first stages of the reset synchronizers, which only
``set_max_delay`` bounds.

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

======  ===============  =====  ======================  ======================  ======
corner  figure           ports  lowest                  highest                 result
======  ===============  =====  ======================  ======================  ======
SS      setup            274    +0.08 (prod_addr[10])   +1.57 (csr_araddr[6])   pass
SS      hold             272    -1.86 (csr_wdata[19])   -0.56 (prod_im[25])     pass
SS      clock to output  175    +0.40 (rec_tdata[112])  +12.91 (csr_clk_phase)  pass
TT      setup            274    +0.07 (prod_addr[19])   +1.92 (csr_araddr[3])   pass
TT      hold             272    -1.78 (csr_araddr[5])   -0.40 (prod_im[38])     pass
TT      clock to output  175    +0.23 (rec_tdata[18])   +8.41 (csr_clk_phase)   pass
FF      setup            274    +0.05 (prod_addr[19])   +1.84 (csr_araddr[3])   pass
FF      hold             272    -1.60 (csr_araddr[2])   -0.29 (prod_re[19])     pass
FF      clock to output  175    +0.17 (rec_tdata[18])   +5.91 (csr_clk_phase)   pass
======  ===============  =====  ======================  ======================  ======

A lower hold figure is optimistic, so the hold rows sit on the optimistic side, within 1.9 ps.

Port budgets
------------

The budgets are read from ``rigaudon_lta_func.sdc``: the ``clk`` period (943 ps), its setup uncertainty
(28 ps), and each port's maximum delay with its reference register. The clock arrival at that register
is taken from the block at SS under the model's conditions (307.8 ps). An input's setup on the SS
model, with the driver's delay, must not exceed the period less the uncertainty, the port delay and that
arrival. An output's clock to output must not exceed the period less the uncertainty and the port delay,
plus that arrival. The worst pin of each group:

==============  =============  =====  =======  ======  =====  ======
ports           worst port     delay  arrival  model   limit  margin
==============  =============  =====  =======  ======  =====  ======
product inputs  prod_re[24]    613    307.8    -119.6  -5.8   +113.9
rec_tready      rec_tready     425    307.8    37.5    182.2  +144.7
prod_ready      prod_ready     613    307.8    496.3   609.8  +113.5
rec_tvalid      rec_tvalid     425    307.8    451.3   797.8  +346.5
rec_tdata       rec_tdata[90]  425    307.8    456.3   797.8  +341.4
rec_tlast       rec_tlast      425    307.8    452.0   797.8  +345.8
==============  =============  =====  =======  ======  =====  ======

``rec_tdata[95:92]`` are driven by constants and have no arc in the block or the model. These margins
are nominal, since the model carries no OCV. Sign-off checks the same budgets on the block with 5% OCV.

A failing check
---------------

With the fall setup of ``prod_re[24]`` in ``rigaudon_lta_SS.lib`` lowered by 20 ps (from -121.90 to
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

- The model has one clock-to-output table per pin, so its early arrival is its late one. It arrives up
  to 192 ps (SS) and 100 ps (FF) later than the block's earliest path, at ``csr_rresp[1]``. The chip's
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

On two jobs of one thread each, ``make views`` took 1 min 57 s (a model session about 56 s, an SDC
session about 27 s, the layout views 6 s). ``make views-check`` took between 2 min 34 s and 3 min 56 s
over its last four runs, as the load of a flow run beside it changed, most of it in the three sessions
that time the routed database (about 95 s each).
