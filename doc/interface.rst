Rigaudon-LTA interface
======================

Rigaudon-LTA is the long-term integrator at the end of one X-engine slice. It has ``NUM_LANES`` lanes,
and each lane takes at most one complex cross-product per ``clk`` cycle and adds it into one of 128 cells
of its integrating bank. When the integration tag changes, the block swaps banks without a stall and
drains the finished bank as one 128-bit record per cell onto an AXI4-Stream port. Each record carries
both sums divided by the cell's weight count as FP32 values. A 32-bit AXI4-Lite port holds the control
registers and the event counters.

This note defines everything that can be seen at the ports and registers. A testbench and the reference
model are written from it, so every rule below is either exact or states the window in which the
order is free.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - parameter
     - value
     - meaning
   * - ``NUM_LANES`` (L)
     - 5 (3 to 5), 4 in ``rigaudon_lta_l4``
     - number of lanes, products per cycle
   * - ``LANE_BITS``
     - clog2(L)
     - 2 for 3 or 4 lanes, 3 for 5 lanes
   * - ``ADDR_BITS``
     - 7 + ``LANE_BITS``, 9 at 4 lanes
     - cell address width, lane field in the top ``LANE_BITS`` bits and cell index in bits 6:0

Ports
-----

Lane ``i`` of a packed product port sits at bits ``[W*i +: W]``, where ``W`` is the width per lane.
At four lanes the product ports are ``prod_valid[3:0]``, ``prod_re[51:0]``, ``prod_im[51:0]``,
``prod_weight[15:0]`` and ``prod_addr[35:0]``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 16 13 42

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_csr_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``prod_valid``
     - in
     - L
     - ``clk``
     - lane ``i`` carries a product
   * - ``prod_re``
     - in
     - 13L
     - ``clk``
     - real part, signed
   * - ``prod_im``
     - in
     - 13L
     - ``clk``
     - imaginary part, signed
   * - ``prod_weight``
     - in
     - 4L
     - ``clk``
     - number of unflagged samples, unsigned
   * - ``prod_addr``
     - in
     - ``ADDR_BITS``\ ·L
     - ``clk``
     - cell address {lane field, cell index}
   * - ``prod_tag``
     - in
     - 1
     - ``clk``
     - integration parity, shared by all lanes
   * - ``prod_ready``
     - out
     - 1
     - ``clk``
     - slot taken at the next edge, driven from a flop
   * - ``rec_tvalid``
     - out
     - 1
     - ``clk``
     - AXI4-Stream valid, driven from a flop
   * - ``rec_tdata``
     - out
     - 128
     - ``clk``
     - record, driven from flops
   * - ``rec_tlast``
     - out
     - 1
     - ``clk``
     - last record of a dump
   * - ``rec_tready``
     - in
     - 1
     - ``clk``
     - AXI4-Stream ready
   * - ``csr_awvalid``, ``csr_awready``, ``csr_awaddr``
     - in, out, in
     - 1, 1, 8
     - ``csr_clk``
     - AXI4-Lite write address (no protection signals)
   * - ``csr_wvalid``, ``csr_wready``, ``csr_wdata``, ``csr_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``csr_clk``
     - write data
   * - ``csr_bvalid``, ``csr_bready``, ``csr_bresp``
     - out, in, out
     - 1, 1, 2
     - ``csr_clk``
     - write response
   * - ``csr_arvalid``, ``csr_arready``, ``csr_araddr``
     - in, out, in
     - 1, 1, 8
     - ``csr_clk``
     - read address
   * - ``csr_rvalid``, ``csr_rready``, ``csr_rdata``, ``csr_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``csr_clk``
     - read data
   * - ``csr_clk_phase``
     - out
     - 1
     - ``clk``
     - high in the ``clk`` cycle before each ``csr_clk`` edge
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, held low in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs

Every product input goes straight into its port flop, and ``prod_ready`` and ``csr_clk_phase`` come straight
from flops. The port budgets are given in the integration notes.

Clocks
------

``csr_clk`` is made inside the block from ``clk``. A phase flop on ``clk`` toggles every cycle, and a clock
gate passes the ``clk`` edges before which the phase was high. ``csr_clk`` therefore rises on every other
``clk`` rising edge (period 1,886 ps), and every path between the two clocks is a synchronous path of one
``clk`` period. The phase flop drives ``csr_clk_phase``.

The AXI4-Lite master outside the block (the register interconnect) runs on ``clk`` with
``csr_clk_phase`` as its clock enable. It takes a ``clk`` edge as a register-clock edge exactly when
``csr_clk_phase`` was high in the ``clk`` cycle before that edge. Its ``csr_*`` outputs then change only on
those edges and its samples of the block's ``csr_*`` outputs are taken only there.

In the rest of this note a "csr edge" is a ``clk`` edge that is also a ``csr_clk`` edge, and cycle counts
are ``clk`` cycles unless said otherwise.

The divider reacts to the resets as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - state
     - ``csr_clk`` and ``csr_clk_phase``
   * - no reset, or ``rst_n`` alone, or ``rst_csr_n`` alone
     - the phase keeps toggling, ``csr_clk`` stays at half rate and an interconnect that runs on
       ``csr_clk_phase`` is not disturbed
   * - both synchronized resets asserted together
     - the phase is held low, the gate is held open and ``csr_clk`` runs at the ``clk`` rate so that the
       register flops take their reset
   * - the first of the two resets ends
     - ``csr_clk_phase`` is low in the first cycle after the overlap and high in the second, and the edge
       that ends the second cycle is the first half-rate csr edge
   * - scan shift (``scan_en`` high)
     - the gate passes every ``clk`` edge

While both resets are asserted the rule above does not hold (``csr_clk`` runs at full rate with
``csr_clk_phase`` low). The register port accepts no transfer then, so the interconnect loses nothing.
After power-up the phase is unknown until both resets have been asserted together, so both must be
asserted together at power-up (see `Resets`_).

Products and slots
------------------

A *slot* is a ``clk`` rising edge at which ``prod_ready`` is high. At every slot the block takes
``prod_tag`` and, for each lane ``i``, a *beat*: ``prod_valid[i]``, ``prod_re``, ``prod_im``,
``prod_weight`` and ``prod_addr`` of that lane. A beat with ``prod_valid[i]`` high is *accepted*. At an
edge with ``prod_ready`` low nothing is taken, the tag included, and the source must hold or present
its products again.

``prod_ready`` is low while any of these holds:

- the core reset is active, or the start-up sweep runs
- ``CONTROL.ENABLE`` is 0
- an illegal short integration is held (see `Short integrations`_)
- the overrun hold is active (see `Overrun hold`_)

In normal operation ``prod_ready`` is high in every cycle, so L products are accepted per cycle.

An accepted beat on lane ``i`` is added to its cell when the lane is enabled and the lane field
``prod_addr[ADDR_BITS-1:7]`` equals ``i``. The cell's real and imaginary sums each add the 13-bit signed
part, and its count adds the weight. Each of the three adds saturates (sums at -2\ :sup:`23` and
2\ :sup:`23`\ -1, count at 65,535). A beat is never partly added. A cell belongs to exactly one lane, so
the order of adds into a cell is the order of acceptance on that lane.

- A beat whose lane field differs from its lane, on an enabled lane, is dropped and counted in
  ``FIELD_ERRORS``. At 3 lanes the field value 3 is an error on every lane.
- A beat on a disabled lane is dropped and is not a field error.
- Every accepted beat counts in ``PRODUCTS[i]``, dropped or not.
- A beat with weight 0 adds its parts to the sums and nothing to the count.

A beat's sum is written into the bank at the fifth ``clk`` edge after its acceptance edge. The customer's
requirements allow six. Only the two slots held by an illegal short integration exceed six, and the first
slot after such a hold may take six.

Beats on the same cell of the same lane are added exactly once each and in order, at any distance. Beats
one, two and three cycles apart are forwarded inside the lane, and beats four or more cycles apart read
the bank after the earlier write. The port shows no stall or difference in any of these cases.

Integrations and the swap
-------------------------

The tag is the parity of the integration in progress. The first slot after the start-up sweep sets the
parity from its tag and starts integration 0. At every later slot:

- A tag equal to the parity keeps the slot's beats in the current integration.
- A tag that differs starts the next integration (a *swap*). The slot's own beats belong to the new
  integration, which from that slot on is added into the lanes' other banks. The integration number
  goes up by one, and ``INTEGRATIONS`` counts the swap.

The tag is sampled at every slot, whether or not any lane is valid, so an integration with no accepted
beat still ends at its tag change and gives a full dump of zero-count records. Integrations are numbered
from 0 after each core reset, and the number wraps at 2\ :sup:`32`.

Beats accepted before the swap slot finish in the old bank, also when their writes land after the swap,
and appear in the old integration's dump. The first beat of the new integration on a cell starts from a
cleared cell and never sees a sum of the old bank.

The *swap slot* of an integration is the slot that started it (for integration 0, the first slot after the
sweep). ``INT_LENGTH`` is the shortest legal integration in ``clk`` cycles. A tag change at a slot fewer
than ``INT_LENGTH`` cycles after the current integration's swap slot is a *short integration*, which is
illegal. Cycles with ``prod_ready`` low count toward the length.

Dumps
-----

At each swap the old integration is dumped. Once its last write has landed, the old banks are read lane
by lane (0 to L-1) and cell by cell (0 to 127), and each cell is cleared after it is read. One record per
cell leaves the record port, L·128 records in all, in that order. ``rec_tlast`` is high on the record of
lane L-1, cell 127. Every cell gives a record, including cells never written and cells of disabled lanes.

The record port follows AXI4-Stream. A record is transferred at a ``clk`` edge with ``rec_tvalid`` and
``rec_tready`` high. Once ``rec_tvalid`` is high it stays high, with ``rec_tdata`` and ``rec_tlast``
stable, until the record is taken. The block does not wait for ``rec_tready`` before raising
``rec_tvalid``, so a receiver may wait for ``rec_tvalid`` before raising ``rec_tready``. Back-pressure of
any length stalls the dump without loss.

With ``rec_tready`` held high, the first record of a dump is presented at most 64 cycles after the swap
slot and the records follow on consecutive cycles with no gap. A dump of L·128 records therefore ends well
inside the shortest legal integration, and the overrun hold does not occur.

Record format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31:0
     - real part, FP32
   * - 63:32
     - imaginary part, FP32
   * - 79:64
     - count (weight sum of the cell)
   * - 89:80
     - cell address {lane, cell index}, zero-extended to 10 bits (bit 89 is 0 at 4 lanes)
   * - 90
     - zero-count flag, set when the count is 0
   * - 91
     - saturation flag, set when a sum is -2\ :sup:`23` or 2\ :sup:`23`\ -1 or the count is 65,535
   * - 95:92
     - zero
   * - 127:96
     - integration number of the dumped integration

The saturation flag looks at the final values only. A sum that reached a limit exactly is flagged like a
clipped one, and a sum that was clipped and then moved back inside the range by later products is not
flagged. The flags are independent, so a zero-count record can also carry the saturation flag (weight-0
products summed to a limit).

Division and rounding
~~~~~~~~~~~~~~~~~~~~~

For each of the real and imaginary fields, with the cell's sum ``s`` and count ``c``:

- ``c`` = 0: the zero-count flag is set, and the field holds the revision's zero-count value (see
  `Zero-count records`_). The sums are not shown.
- ``s`` = 0 and ``c`` > 0: the field is +0, never -0. Every autocorrelation cell has such an imaginary
  field.
- otherwise: the field is the exact rational ``s / c`` rounded to the nearest FP32 value, ties to even.

A nonzero quotient lies between 2\ :sup:`-16` (1/65,535 is just above it) and 2\ :sup:`23`, so every
result is a normal FP32 value (biased exponent 111 to 150) and no overflow, subnormal or infinity occurs.

The rounding never meets an exact tie. If the reduced denominator of ``s / c`` has an odd factor greater
than 1, the binary expansion never ends. Otherwise ``s / c`` = n / 2\ :sup:`b` with \|n\| ≤ 2\ :sup:`23`,
which FP32 holds exactly. The hardware forms 26 quotient bits of the normalized magnitudes (weights
2\ :sup:`0` to 2\ :sup:`-25`) and a sticky bit from the final remainder. When the quotient is below 1, the
24 significand bits are those of weights 2\ :sup:`-1` to 2\ :sup:`-24` and the round bit has weight
2\ :sup:`-25`, so 26 bits are the fewest that always leave a round bit. With no tie possible, this gives
exactly the rounding of the exact quotient, and a record can be checked bit for bit against the exact
rational.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - sum, count
     - field
     - note
   * - 1, 3
     - ``0x3EAAAAAB``
     - quotient below 1, rounds up
   * - 9, 11
     - ``0x3F51745D``
     - needs the round bit of weight 2\ :sup:`-25`
   * - -1, 3
     - ``0xBEAAAAAB``
     - sign from the sum
   * - 1, 65,535
     - ``0x37800080``
     - smallest magnitude
   * - -8,388,608, 1
     - ``0xCB000000``
     - largest magnitude

Zero-count records
~~~~~~~~~~~~~~~~~~

A record whose count is 0 has the zero-count flag (bit 90) set in every release and revision. Its real
and imaginary fields depend on the revision.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - release or revision
     - real (31:0) and imaginary (63:32) fields
   * - releases 1.0 to 1.3, and revision A0 of ``rigaudon_lta_l4``
     - +0 (``0x00000000``)
   * - revision A1 of ``rigaudon_lta_l4``
     - ``0x7FC00000``, the FP32 quiet NaN

In revision A1 a receiver that averages records without reading the flag gets NaN, rather than a sum
pulled toward zero. The flag, the count and every other field, and the counters, are the same in all of
them, and a zero sum with a nonzero count always gives +0.

Short integrations
------------------

A short integration is counted in ``SHORT_INTEGRATIONS``. If the dump of the integration before it has
already ended, the swap is made as for a legal tag. If that dump has not ended, its banks are still busy.
The slot that carries the new tag is then held in the lane's input register, the slot taken at the next
edge is held in its skid register, and ``prod_ready`` stays low until the dump ends. Both held slots are
then added in order, and no product is lost or doubled. They are judged by the lane enables in force at
their acceptance, whatever the setting at their release. Their beats are written later than six cycles
after acceptance. This is the only case in which the latency exceeds six cycles.

The new integration starts when its held swap slot enters the bank, not when it was taken. Its length,
for the next short-integration test and for the overrun hold, is therefore counted as if its swap slot
had been taken one cycle before the ``clk`` edge at which ``prod_ready`` rises at the end of the hold (or
would rise, were it not held low for another reason such as ``ENABLE`` 0). ``INTEGRATIONS``,
``INTEGRATION``, ``STATUS.PARITY`` and ``STATUS.DUMP`` also take the edge one cycle before that rise as
the swap slot, while the event edge of ``SHORT_INTEGRATIONS`` is the slot that carried the tag.
``STATUS.DUMP`` therefore reads 0 for one cycle between the two dumps.

A tag change in the skid slot ends a short integration of one slot. It is held in its turn once the
first held slot has entered the bank, and ``prod_ready`` is high for one slot between the two holds.

Overrun hold
------------

A legal tag change must always find its bank free. If the dump of the previous integration is still
running at the ``clk`` edge ``INT_LENGTH`` - 3 cycles after the swap slot, ``prod_ready`` falls at that edge,
so the first slot not taken is ``INT_LENGTH`` - 2 cycles after the swap slot. It stays low until the cycle
after the dump has ended. This happens only under long back-pressure on the record port.
``OVERRUN_CYCLES`` counts every cycle in which this hold keeps ``prod_ready`` low, whatever else holds it
low too, and ``STATUS.OVERRUN`` shows the hold.

Start-up sweep
--------------

After the core reset the banks hold unknown data. The block then writes zero into every cell of both banks
of every lane, one cell index per cycle, in 128 cycles with ``prod_ready`` low and ``STATUS.SWEEP`` high.
``prod_ready`` rises (if ``CONTROL.ENABLE`` is 1) at most 136 cycles after ``rst_n`` rises. No dump is made
for the swept banks. A core reset during the sweep starts it again.

Registers
---------

The registers sit on the AXI4-Lite port with byte addresses and 32-bit data. An address whose bits 1:0
are not zero is unmapped. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 16 42

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``CONTROL``
     - rw
     - lane enables set, ``ENABLE`` 0 (``0x00000F00`` at 4 lanes)
     - bit 0 ``ENABLE``, bit 8+i ``LANE_ENABLE[i]`` for i < L
   * - 0x04
     - ``INT_LENGTH``
     - rw
     - 1,024
     - bits 31:0, shortest legal integration in ``clk`` cycles, at least 1,024
   * - 0x08
     - ``STATUS``
     - ro
     -
     - bit 0 ``READY`` (``prod_ready``), bit 1 ``SWEEP``, bit 2 ``DUMP``, bit 3 ``OVERRUN``, bit 4
       ``PARITY``, bits 11:8 ``NUM_LANES`` (4 in ``rigaudon_lta_l4``)
   * - 0x0C
     - ``COUNTER_CLEAR``
     - wo
     -
     - a write with bit 0 set (and ``wstrb[0]``) clears every counter, reads 0
   * - 0x10
     - ``INTEGRATION``
     - ro
     - 0
     - number of the integration in progress
   * - 0x20 + 4i
     - ``PRODUCTS[i]``, i < L
     - rw
     - 0
     - beats accepted on lane ``i`` (0x20 to 0x2C at 4 lanes)
   * - 0x40
     - ``INTEGRATIONS``
     - rw
     - 0
     - swaps
   * - 0x44
     - ``RECORDS``
     - rw
     - 0
     - records transferred on the record port
   * - 0x48
     - ``ZERO_COUNT_RECORDS``
     - rw
     - 0
     - transferred records with the zero-count flag
   * - 0x4C
     - ``OVERRUN_CYCLES``
     - rw
     - 0
     - cycles of the overrun hold
   * - 0x50
     - ``FIELD_ERRORS``
     - rw
     - 0
     - beats dropped for a lane-field mismatch, all lanes
   * - 0x54
     - ``SHORT_INTEGRATIONS``
     - rw
     - 0
     - short integrations
   * - 0x58
     - ``SATURATED_RECORDS``
     - rw
     - 0
     - transferred records with the saturation flag

``STATUS.DUMP`` rises, and ``INTEGRATION`` and ``STATUS.PARITY`` change, at the ``clk`` edge after the
swap slot. ``STATUS.DUMP`` falls once the old banks have all been read and cleared, which can be before
the last record leaves. ``STATUS.PARITY`` is the parity of the integration in progress (0 before the first
slot). ``INTEGRATION`` is reset by the core reset and is not touched by ``COUNTER_CLEAR``.

A read returns ``STATUS`` and ``INTEGRATION`` as they stood after the ``clk`` edge before its acceptance
edge.

Counters
~~~~~~~~

The counters from 0x20 to 0x58 are 32 bits wide, run on ``clk`` and are reset by the core reset only. A
counter adds every event of a cycle, so ``FIELD_ERRORS`` can add up to L in one cycle.

- Rate counters wrap at 2\ :sup:`32`: ``PRODUCTS[i]``, ``INTEGRATIONS``, ``RECORDS``,
  ``ZERO_COUNT_RECORDS`` and ``OVERRUN_CYCLES``. Software takes differences.
- Error counters stop at ``0xFFFFFFFF``: ``FIELD_ERRORS``, ``SHORT_INTEGRATIONS`` and
  ``SATURATED_RECORDS``. Only a load, a clear or the core reset moves them down.
- A full-word write (``wstrb`` = ``0xF``) loads a counter with the written value. Any other strobe
  pattern is refused with SLVERR and changes nothing.
- Loads and clears act at the first csr edge after the write's acceptance edge.

Each event has an *event edge*, the ``clk`` edge at which it is seen at the port: the acceptance edge of a
beat (``PRODUCTS``, ``FIELD_ERRORS``), the swap slot (``INTEGRATIONS``, ``SHORT_INTEGRATIONS``, and see
`Short integrations`_ for a held swap), the transfer edge of a record (``RECORDS``,
``ZERO_COUNT_RECORDS``, ``SATURATED_RECORDS``) and the end of each hold cycle (``OVERRUN_CYCLES``). A
field error of a slot held by a short integration has its event edge when the slot is released. An event
is counted within three ``clk`` edges after its event edge, which gives these windows:

- A read accepted at csr edge X returns every event up to edge X-4 and none from edge X on.
- After a load or clear accepted at csr edge A, the counter holds the written value plus every event from
  edge A+3 on. Events at edges A-1 to A+2 are each either added or lost, never added twice.

AXI4-Lite port
~~~~~~~~~~~~~~

The slave takes at most one write and one read at a time.

- Writes: AW and W may arrive in either order or together. The write is *accepted* at the csr edge at
  which the later of the two is taken, and it acts on its register at that edge. ``csr_bvalid`` rises at
  the same edge, and no new AW or W is taken until B has been taken.
- Reads: AR is taken when no read response is pending. The data is sampled at the csr edge at which AR
  is taken (the read's acceptance edge), and ``csr_rvalid`` rises at that edge.
- Byte strobes apply to ``CONTROL`` and ``INT_LENGTH``. For ``INT_LENGTH`` the strobes are merged with the
  old value first, and the merged value is checked.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - request
     - response
     - effect
   * - read of a mapped register
     - OKAY
     - its value (``COUNTER_CLEAR`` reads 0)
   * - read of an unmapped address (unaligned, 0x14 to 0x1C, ``PRODUCTS[i]`` for i ≥ L (from 0x30 at 4
       lanes), 0x5C and above)
     - SLVERR
     - data 0
   * - write of ``CONTROL``
     - OKAY
     - written bytes change
   * - write of ``INT_LENGTH``, merged value at least 1,024
     - OKAY
     - written bytes change
   * - write of ``INT_LENGTH``, merged value below 1,024
     - SLVERR
     - none
   * - write of a counter with ``wstrb`` = ``0xF``
     - OKAY
     - counter loaded
   * - write of a counter with another strobe pattern
     - SLVERR
     - none
   * - write of ``COUNTER_CLEAR``
     - OKAY
     - counters cleared if ``wstrb[0]`` and ``wdata[0]``
   * - write of a counter or ``COUNTER_CLEAR`` while the core reset is active
     - SLVERR
     - none
   * - write of ``STATUS``, ``INTEGRATION`` or an unmapped address
     - SLVERR
     - none

Register effects
~~~~~~~~~~~~~~~~

``CONTROL`` and ``INT_LENGTH`` act in the ``clk`` domain within four cycles after the write's acceptance
edge.

- ``ENABLE`` cleared: ``prod_ready`` falls. The integration in progress is kept, its cycle count goes on,
  and a dump in progress completes. ``ENABLE`` set again: the next slot continues the same integration.
- ``LANE_ENABLE[i]`` changed: beats accepted four or more cycles before the acceptance edge are treated
  under the old setting and beats accepted four or more cycles after it under the new one. A beat in
  between is treated wholly under one of them.
- ``INT_LENGTH`` changed: the new value applies to the integration in progress, both to the short
  integration test and to the overrun hold. A tag change taken at the write's acceptance edge or in the
  four cycles after it is judged by either value. A value whose overrun-hold edge (see `Overrun hold`_)
  the integration has already passed starts the hold at once if the previous dump still runs. A tag
  change taken before ``prod_ready`` falls is then held as in `Short integrations`_, but counted in
  ``SHORT_INTEGRATIONS`` only if it is short by the value that judged it. A raised value ends the overrun
  hold until its new edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - the same cell on one lane 1, 2, 3 or 4 cycles apart
     - Both beats are added in acceptance order, with saturation applied after each add, and the port does not stall.
   * - the same cell address on two lanes in one cycle
     - At most one of them matches its lane, and the other is a field error.
   * - a swap with beats of the old integration in flight
     - They complete in the old bank and appear in its dump. The swap slot's own beats belong to the new one.
   * - a beat before and a beat after the swap on the same cell
     - They go to different banks, and the later beat starts from zero.
   * - the dump against the next integration
     - The dump reads and clears the old banks while the new integration writes the other banks, with no
       stall. The next swap into the old banks is taken only after the dump has ended.
   * - a tag change while the previous dump runs
     - illegal short integration, held as described in `Short integrations`_ (for a lowered ``INT_LENGTH``
       see `Register effects`_)
   * - a register write during an integration
     - as in `Register effects`_
   * - an AXI4-Lite read and write in the same cycle, any addresses
     - Both proceed, and a read accepted at the write's acceptance edge returns the value before the write.
   * - a read of a counter after a load of it
     - A read accepted at the load's acceptance edge or at the next csr edge returns the old count. From the
       second csr edge after it, a read returns the loaded value plus later events.
   * - a counter read while it counts
     - Events of the last three cycles before the read's acceptance edge may be in or out (see `Counters`_).
   * - a counter load or clear in the cycle of an event
     - The load wins, and the event is added or lost as in `Counters`_.
   * - an error counter at ``0xFFFFFFFF`` with more events
     - It stays at ``0xFFFFFFFF``.
   * - ``rec_tready`` low while ``rec_tvalid`` is high
     - The record stays, and the dump stalls without loss.
   * - a counter load or clear accepted just before a reset of either domain
     - It acts or is lost. The counter never takes a value other than the old count, the loaded value or
       the reset value 0.

Resets
------

``rst_n`` resets the ``clk`` domain (lanes, control, dump, normalizer, record port, counters and
``INTEGRATION``). ``rst_csr_n`` resets the registers (``CONTROL``, ``INT_LENGTH``) and the AXI4-Lite slave.
Both are asynchronous at the pin and pass through a two-stage synchronizer on ``clk``, and all logic
behind them uses synchronous reset. The logic takes its reset at every ``clk`` edge from the third after
the pin falls, and runs again from the third ``clk`` edge after the pin rises. Each of these can be one
edge later when the synchronizer's first sample is metastable. A transfer taken between the pin's fall and
the first reset edge may be lost with the rest of the state.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - while asserted
     - after it ends
   * - ``rst_n`` alone
     - ``prod_ready`` and ``rec_tvalid`` are low. The dump in progress and the records not yet taken are
       dropped, and the counters and ``INTEGRATION`` are held at 0. ``CONTROL`` and ``INT_LENGTH`` keep their
       values. The register port stays available, but counter writes are refused with SLVERR.
     - After the sweep ``prod_ready`` rises if ``ENABLE`` is still 1, and the first slot starts integration
       0.
   * - ``rst_csr_n`` alone
     - ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid`` and ``csr_rvalid`` are low and
       pending responses are dropped. ``CONTROL`` reads disabled, so ``prod_ready`` falls. The integration,
       the dump, the record port and the counters go on.
     - ``INT_LENGTH`` is 1,024 for the integration in progress, and ``prod_ready`` stays low until
       ``ENABLE`` is written.
   * - both
     - Both of the above, with ``csr_clk_phase`` low and ``csr_clk`` at the ``clk`` rate.
     - As for each alone, and the phase restarts as in `Clocks`_.

No port takes a transfer while the logic behind it is in reset. The register block keeps its own copy
of the synchronized register reset, taken at every csr edge, so that every path to its ports starts on
``csr_clk``. The copy is set at the first csr edge at which the synchronized reset is high, and cleared at
the first csr edge at which it is low. While the copy is set, ``csr_awready``, ``csr_wready``,
``csr_arready``, ``csr_bvalid`` and ``csr_rvalid`` are low, ``csr_bresp`` and ``csr_rresp`` are OKAY, and the
registers take their reset values at every csr edge. A transfer taken at the csr edge that sets the copy
still acts, and the reset then overrides it and drops its response. The ready outputs of the register
port are high again by the second csr edge after the copy is cleared, and a request already waiting is
then taken normally.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - reset
     - at the pin
     - derivation
   * - ``rst_n``
     - 4 ``clk`` cycles
     - one cycle at each end can be lost in the synchronizer's first stage, and the two clean samples keep
       the core reset active across two ``clk`` edges, one of which is a csr edge in either phase, so the
       register block sees it too
   * - ``rst_csr_n``
     - 8 ``clk`` cycles
     - one cycle at each end can be lost, and the remaining six cycles give three csr edges at half rate:
       one resets the register flops and drops the port's ready and response outputs, and two more let an
       interconnect reset from the same pin through its own synchronizer, up to one csr cycle late, overlap
       the block's reset by at least one csr edge
   * - both, at power-up
     - 8 ``clk`` cycles each, overlapping by 4
     - the overlap sets the phase (see `Clocks`_)

The sweep runs after the core reset and does not set its length. Both lengths hold from any state,
including every cycle of a transfer between the two clocks, since every such transfer is a one-period
synchronous path with no handshake of its own.

After reset every control output is known: ``prod_ready``, ``rec_tvalid``, ``rec_tlast``,
``csr_bvalid``, ``csr_rvalid`` and the ready outputs are low, ``csr_bresp`` and ``csr_rresp`` are OKAY,
and ``csr_clk_phase`` follows `Clocks`_. Each ``scan_out`` is known after reset, at the inverse of the
reset value of its chain's last flop, which can be either level. In functional operation it follows that
flop (the RTL ties it low until the chains are stitched). The data outputs ``rec_tdata`` and
``csr_rdata`` are defined only while their own valid is high.

Scan
----

The block has eight scan chains of muxed scan flops, inserted after synthesis. ``scan_en`` high shifts every
chain by one bit per ``clk`` cycle (10 ns in shift) and opens every clock gate, ``csr_clk`` included. In
functional operation ``scan_en`` must be low. The macros are not in the chains, and their contents are
unknown after a shift.
