[tasks]
pause plain coarse proof
reach covers coarse proof
orders plain fine proof
orders_reach covers fine proof
waiting_2_2 fault coarse
waiting_2_2_mixed fault coarse
no_waiting_drop fault coarse
no_running_checks fault coarse

[options]
covers: mode cover
plain: mode bmc
fault: mode bmc
coarse: depth 160
fine: depth 200
multiclock on

[engines]
covers: smtbmc yices
plain: abc bmc3
fault: abc bmc3

[script]
coarse: read_verilog -formal pause_clocks.v
fine: read_verilog -formal pause_clocks_fine.v
plain: read_slang drs_pkg.sv drs_sync.sv drs_clock_gate.sv clock_gate_model.v drs_rx_control.sv drs_rx_fifo.sv drs_rx_start.sv rx_pause_proof.sv --top rx_pause_proof
covers: read_slang -DCOVER drs_pkg.sv drs_sync.sv drs_clock_gate.sv clock_gate_model.v drs_rx_control.sv drs_rx_fifo.sv drs_rx_start.sv rx_pause_proof.sv --top rx_pause_proof
waiting_2_2: read_slang -DWITHOUT_PHASE drs_pkg.sv drs_sync.sv drs_clock_gate.sv clock_gate_model.v drs_rx_control.sv drs_rx_fifo.sv drs_rx_start.sv rx_pause_proof.sv --top rx_pause_proof
waiting_2_2_mixed: read_slang -DWITHOUT_PHASE -DPAIR_ONLY drs_pkg.sv drs_sync.sv drs_clock_gate.sv clock_gate_model.v drs_rx_control.sv drs_rx_fifo.sv drs_rx_start.sv rx_pause_proof.sv --top rx_pause_proof
no_waiting_drop: read_slang drs_pkg.sv drs_sync.sv drs_clock_gate.sv clock_gate_model.v drs_rx_control.sv drs_rx_fifo.sv drs_rx_start.sv rx_pause_proof.sv --top rx_pause_proof
no_running_checks: read_slang drs_pkg.sv drs_sync.sv drs_clock_gate.sv clock_gate_model.v drs_rx_control.sv drs_rx_fifo.sv drs_rx_start.sv rx_pause_proof.sv --top rx_pause_proof
prep -top rx_pause_proof

[files]
${RX_PAUSE_RTL}/drs_pkg.sv
${RX_PAUSE_RTL}/drs_sync.sv
${RX_PAUSE_RTL}/drs_clock_gate.sv
clock_gate_model.v ${RX_PAUSE_GATE_MODEL}
${RX_PAUSE_RTL}/drs_rx_control.sv
${RX_PAUSE_RTL}/drs_rx_fifo.sv
proof: ${RX_PAUSE_RTL}/drs_rx_start.sv
waiting_2_2: drs_rx_start.sv ${RX_PAUSE_CASES}/drs_rx_start_waiting_2_2.sv
waiting_2_2_mixed: drs_rx_start.sv ${RX_PAUSE_CASES}/drs_rx_start_waiting_2_2_mixed.sv
no_waiting_drop: drs_rx_start.sv ${RX_PAUSE_CASES}/drs_rx_start_no_waiting_drop.sv
no_running_checks: drs_rx_start.sv ${RX_PAUSE_CASES}/drs_rx_start_no_running_checks.sv
coarse: ${RX_PAUSE_HARNESS}/pause_clocks.v
fine: ${RX_PAUSE_HARNESS}/pause_clocks_fine.v
${RX_PAUSE_HARNESS}/rx_pause_proof.sv
