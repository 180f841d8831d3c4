# release 2.2's uplinks take the scheduler's link_enable in place of core_running and report
# enable_seen back to it
s/^\/\/   pointer and tx_running at every core edge, each uplink samples its write pointer and$/\/\/   pointer, tx_running and enable_seen at every core edge, each uplink samples its write pointer and/
s/^\/\/   core_running at every tx edge\.$/\/\/   link_enable at every tx edge./
/^  \/\/ core_running as the configuration registers make it$/,/^  \/\/ scheduler and uplinks$/{/^  \/\/ scheduler and uplinks$/!d}
s/^  logic \[LINKS-1:0\]       tx_running;$/&\n  logic [LINKS-1:0]       enable_seen;\n  logic                   link_enable;/
s/^    \.tx_running(tx_running),$/&\n    .enable_seen(enable_seen),\n    .link_enable(link_enable),/
s/^    \.core_running(core_running),$/    .link_enable(link_enable),/
s/^    \.tx_running(tx_running\[\([01]\)\]),$/&\n    .enable_seen(enable_seen[\1]),/
s/u_uplink_\([01]\)\.core_running_sampled/u_uplink_\1.enable_sampled/g
s/!core_running)/!link_enable)/g

# the scheduler writes frames only while link_enable is high and both uplinks show it, so the two
# sampled enables join the rule's invariants beside tx_running
s/^      `INVARIANT (tx_running\[0\] == tx_running\[1\]);$/&\n      `INVARIANT (core_seen[0] == core_seen[1]);\n      if (core_reset_n) begin\n        `INVARIANT (u_scheduler.enable_seen_sampled[0] == u_scheduler.enable_seen_sampled[1]);\n      end/
/^          `INVARIANT (read\[l\] == '0 && !data_ready\[l\]);$/{
n
s/^        end$/&\n        if (core_reset_n \&\& (!link_enable || !u_scheduler.enable_seen_sampled[l])) begin\n          `INVARIANT (read[l] == '0 \&\& !data_ready[l] \&\& write_seen[l] == '0);\n          if (tx_running[l]) begin\n            `INVARIANT (written[l] == '0 \&\& published[l] == '0);\n          end\n        end/
}
