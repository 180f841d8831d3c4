[tasks]
request
pause
start
no_wait_request
no_alignment_request
no_pause_check
no_waiting_drop

[options]
request: mode prove
pause: mode prove
start: mode prove
no_wait_request: mode bmc
no_alignment_request: mode bmc
no_pause_check: mode bmc
no_waiting_drop: mode bmc
depth 12
multiclock off

[engines]
smtbmc yices

[script]
request: read_slang -DCHECK_REQUEST drs_pkg.sv drs_sync.sv drs_rx_start.sv rx_start_proof.sv --top rx_start_proof
pause: read_slang -DCHECK_PAUSE drs_pkg.sv drs_sync.sv drs_rx_start.sv rx_start_proof.sv --top rx_start_proof
start: read_slang -DCHECK_START drs_pkg.sv drs_sync.sv drs_rx_start.sv rx_start_proof.sv --top rx_start_proof
no_wait_request: read_slang -DCHECK_REQUEST drs_pkg.sv drs_sync.sv drs_rx_start_no_wait.sv rx_start_proof.sv --top rx_start_proof
no_alignment_request: read_slang -DCHECK_REQUEST drs_pkg.sv drs_sync.sv drs_rx_start_no_alignment.sv rx_start_proof.sv --top rx_start_proof
no_pause_check: read_slang -DCHECK_PAUSE drs_pkg.sv drs_sync.sv drs_rx_start_no_pause_check.sv rx_start_proof.sv --top rx_start_proof
no_waiting_drop: read_slang -DCHECK_START drs_pkg.sv drs_sync.sv drs_rx_start_no_waiting_drop.sv rx_start_proof.sv --top rx_start_proof
prep -top rx_start_proof

[files]
${RX_START_RTL}/drs_pkg.sv
${RX_START_RTL}/drs_sync.sv
request: ${RX_START_RTL}/drs_rx_start.sv
pause: ${RX_START_RTL}/drs_rx_start.sv
start: ${RX_START_RTL}/drs_rx_start.sv
no_wait_request: ${RX_START_CASES}/drs_rx_start_no_wait.sv
no_alignment_request: ${RX_START_CASES}/drs_rx_start_no_alignment.sv
no_pause_check: ${RX_START_CASES}/drs_rx_start_no_pause_check.sv
no_waiting_drop: ${RX_START_CASES}/drs_rx_start_no_waiting_drop.sv
${RX_START_HARNESS}/rx_start_proof.sv
