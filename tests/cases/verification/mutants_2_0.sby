[tasks]
queue_awake
readout_entry_write

[options]
mode prove
multiclock on
queue_awake: depth 6
readout_entry_write: depth 16

[engines]
smtbmc yices

[script]
queue_awake: read_slang rtl/drs_pkg.sv rtl/drs_clock_gate.sv clock_gate_model.v rtl/drs_accept_queue.sv mutant/drs_accept_queue_mutant.sv harness/queue_awake_2_0_proof.sv --top queue_awake_2_0_proof
readout_entry_write: read_slang rtl/drs_pkg.sv rtl/drs_clock_gate.sv clock_gate_model.v macro_models.v rtl/drs_lb_sram.sv rtl/drs_latency_buffer.sv rtl/drs_readout.sv mutant/drs_readout_mutant.sv harness/readout_entry_write_2_0_proof.sv --top readout_entry_write_2_0_proof
prep
setundef -undriven -anyseq
setundef -init -zero

[files]
rtl ${MUTANT_RTL}
mutant ${MUTANT_COPY}
harness ${MUTANT_HARNESS}
clock_gate_model.v ${MUTANT_CLOCK_GATE_MODEL}
macro_models.v ${MUTANT_MACRO_MODELS}
