[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc yices

[script]
read_slang drs_pkg.sv drs_clock_gate.sv clock_gate_model.v drs_accept_queue.sv drs_accept_queue_mutant.sv queue_awake_proof.sv --top queue_awake_proof
prep -top queue_awake_proof
setundef -init -zero

[files]
rtl/drs_pkg.sv
rtl/drs_clock_gate.sv
tests/clock_gate_model.v
rtl/drs_accept_queue.sv
build/verification/queue_awake/drs_accept_queue_mutant.sv
tests/cases/verification/queue_awake_proof.sv
