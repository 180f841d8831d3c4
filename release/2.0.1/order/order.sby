[tasks]
rule
links
order
no_wait
no_wait_rule

[options]
rule: mode prove
rule: depth 4
links: mode prove
links: depth 2
order: mode prove
order: depth 1
no_wait: mode bmc
no_wait: depth 60
no_wait_rule: mode bmc
no_wait_rule: depth 60
multiclock off

[engines]
rule: smtbmc z3
links: smtbmc z3
order: smtbmc z3
no_wait: abc bmc3
no_wait_rule: abc bmc3

[script]
rule: read_slang -DCHECK_RULE -DCHECK_INVARIANTS drs_pkg.sv drs_reset_sync.sv drs_crc16.sv drs_clock_gate.sv clock_gate_model.v drs_link_scheduler.sv drs_uplink_tx.sv fb_sram_abstract.sv order_proof.sv --top order_proof
links: read_slang -DCHECK_RULE -DCHECK_INVARIANTS -DASSUME_INVARIANTS -DCHECK_LINKS drs_pkg.sv drs_reset_sync.sv drs_crc16.sv drs_clock_gate.sv clock_gate_model.v drs_link_scheduler.sv drs_uplink_tx.sv fb_sram_abstract.sv order_proof.sv --top order_proof
order: read_slang -DCHECK_ORDER -DCHECK_RULE -DCHECK_INVARIANTS -DASSUME_INVARIANTS -DCHECK_LINKS -DASSUME_LINK_INVARIANTS drs_pkg.sv drs_reset_sync.sv drs_crc16.sv drs_clock_gate.sv clock_gate_model.v drs_link_scheduler.sv drs_uplink_tx.sv fb_sram_abstract.sv order_proof.sv --top order_proof
no_wait: read_slang -DCHECK_ORDER drs_pkg.sv drs_reset_sync.sv drs_crc16.sv drs_clock_gate.sv clock_gate_model.v drs_link_scheduler_no_wait.sv drs_uplink_tx.sv fb_sram_abstract.sv order_proof.sv --top order_proof
no_wait_rule: read_slang -DCHECK_RULE drs_pkg.sv drs_reset_sync.sv drs_crc16.sv drs_clock_gate.sv clock_gate_model.v drs_link_scheduler_no_wait.sv drs_uplink_tx.sv fb_sram_abstract.sv order_proof.sv --top order_proof
prep -top order_proof
flatten
# the three gates of the scheduler and the harness's clk_tx gate must all be latches here, and all
# be turned into enables, because with one clock every flip-flop left on a gated clock would load
# in every cycle
select -assert-count 4 t:$dlatch
formalff -declockgate
select -assert-none w:clk_tx %x:+[CLK] %ci1 t:*dff* %i
cutpoint w:u_scheduler.word w:u_scheduler.crc w:u_scheduler.word_address w:u_scheduler.fb_data w:u_scheduler.fb_address
cutpoint w:u_uplink_0.u_fb_sram.any_data w:u_uplink_1.u_fb_sram.any_data
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr %u %u

[files]
build/release-2.0/src/rtl/drs_pkg.sv
build/release-2.0/src/rtl/drs_reset_sync.sv
build/release-2.0/src/rtl/drs_crc16.sv
build/release-2.0/src/rtl/drs_clock_gate.sv
tests/clock_gate_model.v
rule: build/release-2.0/src/rtl/drs_link_scheduler.sv
links: build/release-2.0/src/rtl/drs_link_scheduler.sv
order: build/release-2.0/src/rtl/drs_link_scheduler.sv
no_wait: build/release-2.0/order/drs_link_scheduler_no_wait.sv
no_wait_rule: build/release-2.0/order/drs_link_scheduler_no_wait.sv
build/release-2.0/src/rtl/drs_uplink_tx.sv
eco/1.1/order/fb_sram_abstract.sv
build/release-2.0/order/harness/order_proof.sv
