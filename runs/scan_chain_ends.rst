Scan chain ends and synchronizers
=================================

The four-state start-up simulation of the five-lane placement found seven of the eight ``scan_out`` pins
unknown for the whole run. The stitch ended each chain on the northmost flop of its band, and in most
bands that was a data flop without a reset.

.. code-block:: text

   UNKNOWN scan_out[6] in 400 cycles, first 8, last 407
   UNKNOWN scan_out[7] in 400 cycles, first 8, last 407
   startup_sim: FAIL build/checks/scan_flush/placed.v: 3200 unknown samples on rec_tlast, scan_out[0],
   scan_out[2], scan_out[3], scan_out[4], scan_out[5], scan_out[6], scan_out[7] over 400 cycles

We now end every chain on a flop that reset initializes. Gating each ``scan_out`` with ``scan_en`` would
also have worked, but it puts a gate between the chain and the pin that the scan flush trace does not
follow, and a reset flop needs no new cell. A flop counts as initialized when, with both synchronized
resets asserted and shift off, its D input settles to a constant behind an open clock gate (OpenSTA's
constant propagation). The cell names from synthesis were no guide. Yosys also marks saturating data
registers as set or reset flops (``accumulate_data[1]$_SDFFCE_PP1P_``, ``divide_re[421]$_SDFFCE_PN1P_``),
and a first try that trusted the names picked those. The normalizer's band holds no reset flop at all, so
each chain takes the reset flop nearest the north end of its band and the bands are cut again without
the eight ends.

The synchronizers are now found from the two reset pins: each pin must reach exactly one flop, and the
register behind it must share its instance name. An earlier stitch took every flop fed straight from a
pin for a first stage and stopped on the product inputs (FLW-0931 after
``g_lane[0].u_lane.skid_addr[0]``).

.. code-block:: text

   [INFO FLW-0937] scan stitch: synchronizer of rst_n is u_core_reset.stage1$_DFF_P_, u_core_reset.stage2$_DFF_P_
   [INFO FLW-0937] scan stitch: synchronizer of rst_csr_n is u_csr_reset.stage1$_DFF_P_, u_csr_reset.stage2$_DFF_P_
   [INFO FLW-0939] scan stitch: 583 flops are initialized by reset
   scan_flush: PASS 8 chains, 6819 flops (lengths 852/852/853/852/852/853/852/853), 81 clock gates passed
   with the functional enable low
   startup_sim: PASS placed.v: 0 unknown samples on 17 control outputs over 400 cycles after both resets

===================================  ==========  ==========
figure                               before      after
===================================  ==========  ==========
unknown control outputs (placed)     8           0
chain lengths                        852 to 853  852 to 853
setup WNS at SS, placement (ps)      +105.4      +82.2
hold WNS at FF, ideal clocks (ps)    -10.0       -9.8
cell area (um2)                      7,765       7,782
===================================  ==========  ==========

The two placements also differ in the RTL: ``rec_tlast`` took a reset in the same change, and the register
block changed too, so the setup figures are not a measure of the stitch. The worst path after the change is a normalizer divider stage
(``divide_divisor[160]`` to ``divide_re[576]``, 809 ps arrival against 891 ps required). The floorplan
check passed with no miss. Hold was not judged, since the clocks are ideal at this stage.
