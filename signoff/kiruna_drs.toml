include = "signoff/kiruna_drs.limits.toml"
name = "kiruna_drs-2.3"
design = "designs/kiruna_drs-2.3.json"

# clk_core, clk_cfg and clk_tx come from one PLL with aligned edges and are timed together
related_clocks = [["clk_core", "clk_cfg", "clk_tx"]]

[files]
synth = "build/release-2.3/flow/results/1_2_yosys.v"
def = "build/release-2.3/release/results/6_final.def"
gds = "build/release-2.3/release/results/6_final.gds"

# the chip places release 2.3 where releases 1.2, 2.0, 2.1 and 2.2 stood, so its boundary is release 1.2's.
# synthesis, placement, clock trees, routing and the spare cells are new.
[frozen]
start = "build/release-1.2/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 is a new layout of its own RTL, with clock taps beside the spare clusters, inside release 1.2's outline and pins"

# the whole workload run, as for release 1.2
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/kiruna_drs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kiruna_drs_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# budgets that the specification leaves to the implementation
[[timing.port]]
name = ["rst_*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]


# crossings of clk_rx
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_control*write_pointer_gray*", "u_rx_control*active*"]
reason = "Gray write pointer and run acknowledgement of the receive side, each through a two-stage drs_sync in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_control*phase_q*"]
reason = "word phase of the receive side, which shows the core that clk_rx runs, through a two-stage drs_sync in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_start*run_request*"]
reason = "run request of the core side, through a two-stage drs_sync in clk_rx"

[[crossing]]
scheme = "qualified"
from = ["g_rx_fifo*storage*"]
reason = "receive FIFO words, read only at entries that the synchronized Gray pointer shows as written"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n", "rst_tx_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside reset pins, each into the first stage of its drs_reset_sync"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock domain to the next"

# the kit's extra rules run each tile on one core and take 37 minutes on this die, two tiles most
# of it. routine runs leave them out, as a release does, and they ran to the end on the released
# layout in a run of their own (run record 16).
[decks]
extra_rules = false

# the backlog of design review case 21, against the two links' bound of 1.002 MHz at 80 bytes
[[goal]]
figure = "bench_backlog_accept_rate_mhz"
min = 0.992

[[goal]]
figure = "bench_backlog_link_share_pct"
min = 48

[[goal]]
figure = "bench_backlog_idle_waiting_pct_link0"
max = 1

[[goal]]
figure = "bench_backlog_idle_waiting_pct_link1"
max = 1

# benches of their own for release 2.0: every reset held from the first clock edge, and the counts of
# lost accepts past 65,536 and of flagged events around receive restarts, the second with release
# 2.3's patch
[[extra_bench]]
top = "kiruna_drs_reset_start_tb"
files = ["tests/reset_start_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4", "+seed=5"]

[[extra_bench]]
top = "kiruna_drs_counts_tb"
files = ["build/release-2.3/src/tests/counts_tb.sv"]
plusargs = ["+test=lost_carry", "+test=restart +seed=1", "+test=restart +seed=2", "+test=restart +seed=3"]

# power at the workload run, the clock taps included
[[goal]]
figure = "power_mw"
max = 16.5
