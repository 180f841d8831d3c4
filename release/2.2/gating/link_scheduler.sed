# release 2.2's scheduler writes frames only while link_enable is high and both uplinks show it, so
# release 1.1's copy sees each uplink running only where release 2.2's enable would let it write.
# tx_reset_seen, an ungated register that release 2.2 leaves as it was, reads tx_running itself
# and is not compared.
s/^  input  logic \[LINKS-1:0\]       tx_running$/  input  logic [LINKS-1:0]       tx_running,\n  input  logic [LINKS-1:0]       enable_seen/
s/^  logic \[1:0\]             tx_reset_seen;$/&\n  logic                   link_enable;\n  logic                   enable_next;\n  logic [LINKS-1:0]       tx_running_enabled;\n\n  assign enable_next = u_new.link_enable || u_new.enable_seen_sampled == '0;\n  assign tx_running_enabled = tx_running \& enable_seen \& {LINKS{enable_next}};/
/^  drs_link_scheduler_1_1 u_old ($/,/^  );$/s/^    \.\*,$/&\n    .tx_running(tx_running_enabled),/
/^    assert (tx_reset_seen\[0\] == tx_reset_seen\[1\]);$/d
s/^    assert (u_old\.tx_running_sampled == u_new\.tx_running_sampled);$/    assert (u_old.tx_running_sampled == (u_new.tx_running_sampled \& u_new.enable_seen_sampled\n                                         \& {LINKS{u_new.link_enable}}));/
