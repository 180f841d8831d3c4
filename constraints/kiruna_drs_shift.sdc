source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# test_mode high puts scan_clk on every root mux and hands each domain reset to its pin.
set_case_analysis 1 [get_ports test_mode]
# scan_en high puts every scan flip-flop on its chain and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# the tester holds every reset released while it shifts, and the reset pins drive the
# domain resets directly in test mode.
set_case_analysis 1 [get_ports {rst_core_n rst_rx_n rst_tx_n rst_cfg_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cfg clk_tx clk_rx scan_clk}]
set_load 0.010 [all_outputs]

# scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# the functional ports follow the chains' contents while the tester shifts. they are timed
# on scan_clk with the same budget as the scan ports, so no path is left unconstrained.
set functional_inputs [get_ports {fcmd_* rx_data[*] rx_valid[*] s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set functional_outputs [get_ports {throttle up_data[*] s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$scan_outside -max 10.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0 $functional_inputs
set_output_delay {*}$scan_outside -max 10.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0 $functional_outputs
