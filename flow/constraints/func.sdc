# Times in ps, capacitance in fF.

# CLOCKS
create_clock -name clk -period 943 [get_ports clk]

# The register clock is clk passed on alternate cycles by the divider's clock
# gate, so it is defined on the gate output with clk's first rise, first fall
# and third rise. Paths between the two clocks stay ordinary one-period paths.
set divider_gate [get_cells -filter "ref_name =~ ICG*" *divider.*]
create_generated_clock -name csr_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} \
  [get_pins [get_full_name $divider_gate]/GCLK]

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

# MODE
# The flow leaves scan_en free so that repair also sees the shift paths.
# Functional sign-off holds it low.
if {[info exists ::env(FLOW_SCAN_EN_FREE)] && $::env(FLOW_SCAN_EN_FREE)} {
  set scan_en_free 1
} else {
  set scan_en_free 0
  # Functional mode: shift enable held inactive
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival csr_clk]

# PRODUCT INPUT
set product_inputs [get_ports {prod_valid prod_re prod_im prod_weight prod_addr prod_tag}]
set_input_delay {*}$core_outside -max 613 $product_inputs
set_input_delay {*}$core_outside -min 0 $product_inputs
set_output_delay {*}$core_outside -max 613 [get_ports prod_ready]
set_output_delay {*}$core_outside -min 0 [get_ports prod_ready]

# RECORD OUTPUT
set_input_delay {*}$core_outside -max 425 [get_ports rec_tready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_tready]
set record_outputs [get_ports {rec_tvalid rec_tdata rec_tlast}]
set_output_delay {*}$core_outside -max 425 $record_outputs
set_output_delay {*}$core_outside -min 0 $record_outputs

# REGISTER PORT
set register_inputs [get_ports {csr_awvalid csr_awaddr csr_wvalid csr_wdata csr_wstrb csr_bready csr_arvalid csr_araddr
                                 csr_rready}]
set register_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp csr_arready csr_rvalid csr_rdata csr_rresp}]
set_input_delay {*}$register_outside -max 755 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 755 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# The phase output tells the outside which clk edges are register edges, so it
# is a core-clock output like prod_ready.
set_output_delay {*}$core_outside -max 613 [get_ports csr_clk_phase]
set_output_delay {*}$core_outside -min 0 [get_ports csr_clk_phase]

# SCAN
set_input_delay {*}$core_outside -max 613 [get_ports scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in]
set_output_delay {*}$core_outside -max 613 [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]
if {$scan_en_free} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# RESETS
# Both resets are asynchronous at the pin and enter only two-flop
# synchronizers. The bound keeps the pin-to-first-stage wire short, and no
# hold check applies to an asynchronous input.
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n rst_csr_n}]
set_false_path -hold -from [get_ports {rst_n rst_csr_n}]
