# release 2.2's scheduler samples each uplink's enable_seen, whose copy resets high, and holds
# link_enable low
s/^  input  logic \[LINKS-1:0\]       tx_running,$/&\n  input  logic [LINKS-1:0]       enable_seen,/
s/^  output logic \[LINKS-1:0\]       frame_sent,$/  output logic                   link_enable,\n&/
s/^  \/\/ waiting for an event with lane 3 served last and no frame waiting, both frame buffers empty$/&, the\n  \/\/ links disabled/
s/^      assert (u_link_scheduler\.tx_running_sampled == '0);$/&\n      assert (u_link_scheduler.enable_seen_sampled == '1);\n      assert (u_link_scheduler.link_enable == 1'b0);/
