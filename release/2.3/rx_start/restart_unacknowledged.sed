# restart pulses also for a waiting request that the receive side never acknowledged, which counts the
# request dropped while rst_rx_n holds the receive side as a second restart
s/^  assign restart = running_stop || (waiting_paused && acknowledge_synced && started_once);$/  assign restart = running_stop || (waiting_paused \&\& started_once);/
