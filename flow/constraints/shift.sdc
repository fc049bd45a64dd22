# Times in ps, capacitance in fF.

# CLOCKS
# In shift every clock gate passes clk through its test enable, so the
# register block runs on clk and no divided clock is defined.
create_clock -name clk -period 10000 [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank has only a typical view, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# PORTS
set timed_inputs [get_ports {scan_en scan_in prod_valid prod_re prod_im prod_weight prod_addr prod_tag rec_tready
                              csr_awvalid csr_awaddr csr_wvalid csr_wdata csr_wstrb csr_bready csr_arvalid csr_araddr
                              csr_rready}]
set timed_outputs [get_ports {scan_out prod_ready rec_tvalid rec_tdata rec_tlast csr_awready csr_wready csr_bvalid
                               csr_bresp csr_arready csr_rvalid csr_rdata csr_rresp csr_clk_phase}]
set_input_delay {*}$core_outside -max 4000 $timed_inputs
set_input_delay {*}$core_outside -min 0 $timed_inputs
set_output_delay {*}$core_outside -max 4000 $timed_outputs
set_output_delay {*}$core_outside -min 0 $timed_outputs

# RESETS
# Both resets are asynchronous at the pin and enter only two-flop
# synchronizers. The bound keeps the pin-to-first-stage wire short, and no
# hold check applies to an asynchronous input.
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n rst_csr_n}]
set_false_path -hold -from [get_ports {rst_n rst_csr_n}]
