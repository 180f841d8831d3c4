kind = "block"
kit = "ihp-sg13g2"
# the block with a latency buffer of 1,024 rows: twice the synthesized size of kiruna_drs at ACCEPT_DEPTH 28
cells = 52000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.250]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 16.632
uncertainty_ns = [0.05, 0.499]

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 24.948
uncertainty_ns = [0.05, 0.749]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west receive
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 5.6]

# east uplinks and throttle
[[timing.port]]
name = ["up_*"]
modes = ["func"]
output_ns = [0.0, 8.7]

[[timing.port]]
name = ["throttle"]
modes = ["func"]
output_ns = [0.0, 4.2]

# south fast commands and AXI4-Lite
[[timing.port]]
name = ["fcmd_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

# drivers and loads in every mode
[[timing.port]]
name = ["clk_*", "scan_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput from the workload run
[[goal]]
figure = "bench_row_cycles"
max = 3

[[goal]]
figure = "bench_event_cycles"
max = 12

# accept to throttle in core cycles
[[goal]]
figure = "bench_throttle_cycles"
max = 6
