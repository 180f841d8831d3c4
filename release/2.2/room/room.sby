[tasks]
room
no_room_check
push_window

[options]
room: mode prove
room: depth 2
no_room_check: mode bmc
no_room_check: depth 70
push_window: mode bmc
push_window: depth 70
multiclock off

[engines]
room: smtbmc yices
no_room_check: abc bmc3
push_window: abc bmc3

[script]
room: read_slang drs_pkg.sv drs_clock_gate.sv clock_gate_model.v drs_readout.sv drs_occupancy_predictor.sv room_proof.sv --top room_proof
no_room_check: read_slang drs_pkg.sv drs_clock_gate.sv clock_gate_model.v drs_readout_no_room_check.sv drs_occupancy_predictor.sv room_proof.sv --top room_proof
push_window: read_slang drs_pkg.sv drs_clock_gate.sv clock_gate_model.v drs_readout.sv drs_occupancy_predictor_push_window.sv room_proof.sv --top room_proof
prep -top room_proof
flatten
# the gates of the readout and the predictor that prep keeps become enables
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr %u %u

[files]
${ROOM_RTL}/drs_pkg.sv
${ROOM_RTL}/drs_clock_gate.sv
clock_gate_model.v ${ROOM_GATE_MODEL}
room: ${ROOM_RTL}/drs_readout.sv
room: ${ROOM_RTL}/drs_occupancy_predictor.sv
no_room_check: ${ROOM_CASES}/drs_readout_no_room_check.sv
no_room_check: ${ROOM_RTL}/drs_occupancy_predictor.sv
push_window: ${ROOM_RTL}/drs_readout.sv
push_window: ${ROOM_CASES}/drs_occupancy_predictor_push_window.sv
${ROOM_HARNESS}/room_proof.sv
