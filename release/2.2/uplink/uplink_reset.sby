[tasks]
fresh
uplink_sampled_only
enable_without_wait

[options]
mode bmc
depth 60
multiclock off

[engines]
abc bmc3

[script]
fresh: read_slang -DCHECK_FRESH drs_pkg.sv drs_reset_sync.sv drs_crc16.sv drs_clock_gate.sv clock_gate_model.v drs_link_scheduler.sv drs_uplink_tx.sv fb_sram_watched.sv uplink_reset_proof.sv --top uplink_reset_proof
uplink_sampled_only: read_slang -DCHECK_FRESH -DRESET_MINIMUM drs_pkg.sv drs_reset_sync.sv drs_crc16.sv drs_clock_gate.sv clock_gate_model.v drs_link_scheduler.sv drs_uplink_tx_sampled_only.sv fb_sram_watched.sv uplink_reset_proof.sv --top uplink_reset_proof
enable_without_wait: read_slang -DCHECK_FRESH -DRESET_MINIMUM drs_pkg.sv drs_reset_sync.sv drs_crc16.sv drs_clock_gate.sv clock_gate_model.v drs_link_scheduler_without_wait.sv drs_uplink_tx.sv fb_sram_watched.sv uplink_reset_proof.sv --top uplink_reset_proof
prep -top uplink_reset_proof
flatten
# the scheduler's three gates and the harness's clk_tx gate become enables, as in the order proof
select -assert-count 4 t:$dlatch
formalff -declockgate
select -assert-none w:clk_tx %x:+[CLK] %ci1 t:*dff* %i
cutpoint w:u_scheduler.word w:u_scheduler.crc w:u_scheduler.word_address w:u_scheduler.fb_data
cutpoint w:u_uplink_0.u_fb_sram.any_data w:u_uplink_1.u_fb_sram.any_data
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr %u %u

[files]
${UPLINK_RTL}/drs_pkg.sv
${UPLINK_RTL}/drs_reset_sync.sv
${UPLINK_RTL}/drs_crc16.sv
${UPLINK_RTL}/drs_clock_gate.sv
clock_gate_model.v ${UPLINK_GATE_MODEL}
fresh: ${UPLINK_RTL}/drs_link_scheduler.sv
fresh: ${UPLINK_RTL}/drs_uplink_tx.sv
uplink_sampled_only: ${UPLINK_RTL}/drs_link_scheduler.sv
uplink_sampled_only: ${UPLINK_CASES}/drs_uplink_tx_sampled_only.sv
enable_without_wait: ${UPLINK_CASES}/drs_link_scheduler_without_wait.sv
enable_without_wait: ${UPLINK_RTL}/drs_uplink_tx.sv
fb_sram_watched.sv ${UPLINK_HARNESS}/fb_sram_watched.sv
${UPLINK_HARNESS}/uplink_reset_proof.sv
