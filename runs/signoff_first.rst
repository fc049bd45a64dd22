First full sign-off run
=======================

``signoff run signoff/rigaudon_lta.toml`` on the first routed block (runs record "First routed block"),
with the sign-off file of commit dec9db5 and the testbench mid-way through its held-swap change. Verdict
FAIL. Everything built by the flow passed except one electrical item, and the rest of the failures were
in the sign-off file and the testbench.

.. code-block:: text

   bench        fail  run/test=counters: read of 0x54 gave 5 (0x00000005), expected 4 to 4
   coverage     error run test=counters of rigaudon_lta_tb does not pass
   mutants      error with no mutant on, run test=counters ... does not pass
   gatesim      fail  synth/test=counters, final/test=counters (same error)
   structure    fail  6 constant outputs not listed: csr_bresp[0], csr_rresp[0], rec_tdata[92] ...
   crossings    fail  2 crossings with no [[crossing]] entry: rst_csr_n ..., rst_n ...
   electrical   fail  5 ports meet logic with no buffer or pad between: scan_out[0] ... scan_out[4]
   record       error runs/signoff.csv has no row for rigaudon_lta

- The counters run failed because the testbench then timed the integration after a held short one from
  two cycles before ``prod_ready`` rises, while the block (and now the interface note) uses one cycle.
  The bench follows the interface note since commit a168b0a, and bench, coverage and mutants pass.
- The two reset pins and the six constant outputs are now listed in the sign-off file with their
  reasons (commit 98550d2).
- The stitch tied five ``scan_out`` pins straight to the chain's last flop. The flow now puts a buffer
  inside each such pin.

Figures of this run that passed:

=====================================  ===========  ===========
figure                                 limit        measured
=====================================  ===========  ===========
setup slack, func, SS (ps)             0            +34.9
hold slack, func, FF (ps)              0            +2.8
setup / hold slack, shift, SS (ps)     0            +447.9 / +16.2
clock skew (ps)                        none         88
port registers from the mean (ps)      47.2         36.9
clock-pin slew at TT (ps)              60           31.4
static IR drop VDD / VSS               3%           2.01% / 1.70%
DRC markers outside the stock rules    0            0
router violations                      0            0
utilization                            none         64.6%
synth_cells                            144,000      31,274
power at TT, workload (mW)             none         100.0 (83.4 in banks)
=====================================  ===========  ===========

The worst setup path at SS is the lane's accumulate loop (``g_lane[3].u_lane.take_write`` to
``accumulate_data[17]``). The register port's budgets count from the mean arrival at the register flops.
The hold check of an AXI4-Lite input shows the input delay taken at that arrival, 291 ps at SS, with the
flop's own clock at 320 ps, so a late register flop is not hidden:

.. code-block:: text

   Startpoint: csr_wdata[16] (input port clocked by csr_clk)
   Endpoint: u_csr.w_data[16]$_DFFE_PP_
                              0.0000    0.2907 v input external delay
                    0.0173    0.0004    0.3203 ^ u_csr.w_data[16]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0353   slack (MET)

The power figure carries the banks' own Liberty clock power (about 5.7 mW each) plus the 2.5 mW that the
specification assigns to each bank, so the IR drop above rests on that sum. The bank's view is typical
only, so every bank figure is an estimate.

An output path of the register port, timed in a session of our own on the same layout, parasitics and
functional SDC, shows the output delay taken against the reference register's clock pin, not against
the divider's gate output:

.. code-block:: text

   Endpoint: csr_rdata[0] (output port clocked by csr_clk)
     0.3  317.9 ^ csr_rdata[0]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
          478.3   data arrival time
     0.5 2179.3 ^ counter_wr_data[25]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
  -755.0 1420.2   output external delay
          941.8   slack (MET)
