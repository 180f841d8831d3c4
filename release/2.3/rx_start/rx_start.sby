[tasks]
request check_request proof
pause check_pause proof
drop check_drop proof
start check_start_lemma proof
restart check_restart proof
no_acknowledge_wait check_request fault
no_alignment check_request fault
paused_request check_request fault
no_pause_check check_pause fault
no_stall_check check_pause fault
no_waiting_drop check_drop fault
no_waiting_drop_start check_start fault
restart_running_only check_restart fault
restart_before_start check_restart fault
restart_unacknowledged check_restart fault

[options]
proof: mode prove
fault: mode bmc
depth 12
multiclock off

[engines]
smtbmc yices

[script]
check_request: read_slang -DCHECK_REQUEST drs_pkg.sv drs_sync.sv drs_rx_start.sv rx_start_proof.sv --top rx_start_proof
check_pause: read_slang -DCHECK_PAUSE drs_pkg.sv drs_sync.sv drs_rx_start.sv rx_start_proof.sv --top rx_start_proof
check_drop: read_slang -DCHECK_DROP drs_pkg.sv drs_sync.sv drs_rx_start.sv rx_start_proof.sv --top rx_start_proof
check_start_lemma: read_slang -DCHECK_START -DSTART_LEMMA drs_pkg.sv drs_sync.sv drs_rx_start.sv rx_start_proof.sv --top rx_start_proof
check_start: read_slang -DCHECK_START drs_pkg.sv drs_sync.sv drs_rx_start.sv rx_start_proof.sv --top rx_start_proof
check_restart: read_slang -DCHECK_RESTART drs_pkg.sv drs_sync.sv drs_rx_start.sv rx_start_proof.sv --top rx_start_proof
prep -top rx_start_proof

[files]
${RX_START_RTL}/drs_pkg.sv
${RX_START_RTL}/drs_sync.sv
proof: ${RX_START_RTL}/drs_rx_start.sv
no_acknowledge_wait: drs_rx_start.sv ${RX_START_CASES}/drs_rx_start_no_acknowledge_wait.sv
no_alignment: drs_rx_start.sv ${RX_START_CASES}/drs_rx_start_no_alignment.sv
paused_request: drs_rx_start.sv ${RX_START_CASES}/drs_rx_start_paused_request.sv
no_pause_check: drs_rx_start.sv ${RX_START_CASES}/drs_rx_start_no_pause_check.sv
no_stall_check: drs_rx_start.sv ${RX_START_CASES}/drs_rx_start_no_stall_check.sv
no_waiting_drop: drs_rx_start.sv ${RX_START_CASES}/drs_rx_start_no_waiting_drop.sv
no_waiting_drop_start: drs_rx_start.sv ${RX_START_CASES}/drs_rx_start_no_waiting_drop_start.sv
restart_running_only: drs_rx_start.sv ${RX_START_CASES}/drs_rx_start_restart_running_only.sv
restart_before_start: drs_rx_start.sv ${RX_START_CASES}/drs_rx_start_restart_before_start.sv
restart_unacknowledged: drs_rx_start.sv ${RX_START_CASES}/drs_rx_start_restart_unacknowledged.sv
${RX_START_HARNESS}/rx_start_proof.sv
