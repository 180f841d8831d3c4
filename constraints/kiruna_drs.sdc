source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 8.316 [get_ports clk_core]
set_clock_uncertainty -setup 0.250 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# clk_cfg
create_clock -name clk_cfg -period 16.632 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.499 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.050 [get_clocks clk_cfg]

# clk_tx
create_clock -name clk_tx -period 24.948 [get_ports clk_tx]
set_clock_uncertainty -setup 0.749 [get_clocks clk_tx]
set_clock_uncertainty -hold 0.050 [get_clocks clk_tx]

# clk_rx
create_clock -name clk_rx -period 12.475 [get_ports clk_rx]
set_clock_uncertainty -setup 0.375 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.050 [get_clocks clk_rx]

# crossings between clk_core, clk_cfg and clk_tx
# the chip delivers these three clocks with up to 0.100 ns of skew between their ports, so every
# path between two of them carries that figure on top of its capture clock's uncertainty.
set_clock_uncertainty -setup 0.599 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.849 -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_clock_uncertainty -setup 0.350 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -setup 0.849 -from [get_clocks clk_cfg] -to [get_clocks clk_tx]
set_clock_uncertainty -setup 0.350 -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_clock_uncertainty -setup 0.599 -from [get_clocks clk_tx] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.150 -from [get_clocks clk_core] -to [get_clocks {clk_cfg clk_tx}]
set_clock_uncertainty -hold 0.150 -from [get_clocks clk_cfg] -to [get_clocks {clk_core clk_tx}]
set_clock_uncertainty -hold 0.150 -from [get_clocks clk_tx] -to [get_clocks {clk_core clk_cfg}]

# crossings of clk_rx
# clk_rx has no phase relation to the other clocks. its data cross through Gray pointers and
# two-stage synchronizers, and the scan chains cross through lockup latches, so these paths
# are bounded to one core period, which keeps the bits of a pointer within one period of each
# other, and have no hold check.
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks {clk_core clk_tx}]
# the same bound on the crossings into clk_rx
set_max_delay 8.316 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
# no hold check on the crossings out of clk_rx
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks {clk_core clk_tx}]
# no hold check on the crossings into clk_rx
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# test_mode low selects the functional clock at every root mux and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flip-flop on its functional input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cfg clk_tx clk_rx scan_clk}]
set_load 0.010 [all_outputs]

# fast commands and throttle
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 3.3 [get_ports {fcmd_accept fcmd_bx_reset}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {fcmd_accept fcmd_bx_reset}]
set_output_delay {*}$core_outside -max 4.2 [get_ports throttle]
set_output_delay {*}$core_outside -min 0.0 [get_ports throttle]

# receive channels
set rx_outside [at_mean_arrival clk_rx]
set_input_delay {*}$rx_outside -max 5.6 [get_ports {rx_data[*] rx_valid[*]}]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {rx_data[*] rx_valid[*]}]

# uplinks
set tx_outside [at_mean_arrival clk_tx]
set_output_delay {*}$tx_outside -max 8.7 [get_ports {up_data[*]}]
set_output_delay {*}$tx_outside -min 0.0 [get_ports {up_data[*]}]

# axi4-lite
set cfg_outside [at_mean_arrival clk_cfg]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$cfg_outside -max 8.3 $axi_inputs
set_input_delay {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max 8.3 $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

# scan ports
# the chains do not move in functional mode, but their ends are still timed there. every chain
# starts in the core domain and ends in the cfg domain, so the ports take half of those periods.
set_input_delay {*}$core_outside -max 4.158 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$cfg_outside -max 8.316 [get_ports {scan_out[*]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[*]}]

# resets
# the reset pins are asynchronous to every clock and reach only the first stage of their
# synchronizer in this mode. each gets half a period of its own clock for the wire to it.
set_input_delay {*}$core_outside -max 4.158 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$rx_outside -max 6.237 [get_ports rst_rx_n]
set_input_delay {*}$rx_outside -min 0.0 [get_ports rst_rx_n]
set_input_delay {*}$tx_outside -max 12.474 [get_ports rst_tx_n]
set_input_delay {*}$tx_outside -min 0.0 [get_ports rst_tx_n]
set_input_delay {*}$cfg_outside -max 8.316 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports rst_cfg_n]
