# restart pulses for a dropped waiting request before the first start as well
s/^  assign restart = running_stop || (waiting_paused && acknowledge_synced && started_once);$/  assign restart = running_stop || (waiting_paused \&\& acknowledge_synced);/
