[tasks]
accept_queue
rx
link_scheduler
readout
latency_buffer
counters
derandomizer
predictor
config_regs

[options]
mode prove
multiclock on
timeout 600
depth 10
rx: depth 16
accept_queue: depth 6
link_scheduler: depth 30

[engines]
smtbmc yices

[script]
rx: read_slang -f files.f proof/rx_proof.sv --top rx_proof
latency_buffer: read_slang -f files.f proof/latency_buffer_proof.sv --top latency_buffer_proof
readout: read_slang -f files.f proof/readout_proof.sv --top readout_proof
counters: read_slang -f files.f proof/counters_proof.sv --top counters_proof
derandomizer: read_slang -f files.f proof/derandomizer_proof.sv --top derandomizer_proof
predictor: read_slang -f files.f proof/predictor_proof.sv --top predictor_proof
accept_queue: read_slang -f files.f proof/accept_queue_proof.sv --top accept_queue_proof
config_regs: read_slang -f files.f proof/config_regs_proof.sv --top config_regs_proof
link_scheduler: read_slang -f files.f proof/link_scheduler_proof.sv --top link_scheduler_proof
prep
setundef -undriven -anyseq
setundef -init -zero

[files]
files.f ${GATING_SOURCES}/files.f
old ${GATING_SOURCES}/old
new ${GATING_SOURCES}/new
proof ${GATING_HARNESS}
clock_gate_model.v ${GATING_CLOCK_GATE_MODEL}
