# restart pulses only when a running path stops, so a dropped waiting request is not counted
s/^  assign restart = running_stop || (waiting_paused && acknowledge_synced && started_once);$/  assign restart = running_stop;/
