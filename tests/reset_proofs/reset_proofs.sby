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
mode bmc
multiclock on
timeout 300
depth 53
rx: depth 21

[engines]
smtbmc yices

[script]
read_verilog -formal proof/proof_clock.v
rx: read_slang -f files.f proof/proof_sequence.sv proof/rx_proof.sv --top rx_reset_proof
latency_buffer: read_slang -f files.f proof/proof_sequence.sv proof/latency_buffer_proof.sv --top latency_buffer_reset_proof
readout: read_slang -f files.f proof/proof_sequence.sv proof/readout_proof.sv --top readout_reset_proof
counters: read_slang -f files.f proof/proof_sequence.sv proof/counters_proof.sv --top counters_reset_proof
derandomizer: read_slang -f files.f proof/proof_sequence.sv proof/derandomizer_proof.sv --top derandomizer_reset_proof
predictor: read_slang -f files.f proof/proof_sequence.sv proof/predictor_proof.sv --top predictor_reset_proof
accept_queue: read_slang -f files.f proof/proof_sequence.sv proof/accept_queue_proof.sv --top accept_queue_reset_proof
config_regs: read_slang -f files.f proof/proof_sequence.sv proof/config_regs_proof.sv --top config_regs_reset_proof
link_scheduler: read_slang -f files.f proof/proof_sequence.sv proof/link_scheduler_proof.sv --top link_scheduler_reset_proof

# no start value outside the proof's clock, and every register with a reset in an assertion's cone
select -assert-none a:init reset_proof_clock/* %d
select -assert-none t:$aldff t:$adff %u t:$check %ci*:-$aldff[CLK,ALOAD,AD,D] %d

prep -flatten
peepopt -formalclk
techmap -map proof/reset_event_map.v t:$aldff t:$adff
select -assert-none t:$adff t:$aldff t:$adffe t:$aldffe t:$dffsr t:$dffsre t:$adlatch t:$dlatchsr t:$sr
opt_clean

[files]
files.f ${RESET_PROOFS_SOURCES}/files.f
rtl ${RESET_PROOFS_SOURCES}/rtl
proof ${RESET_PROOFS_HARNESS}
