# the readout pops without the lanes' room
s/^  assign queue_pop = !queue_empty && (&lane_room) && lanes_ready && (reads_left == 3'd0) && !next_valid;$/  assign queue_pop = !queue_empty \&\& lanes_ready \&\& (reads_left == 3'd0) \&\& !next_valid;/
