# a pause no longer drops a waiting request, so a start can read a pair built across it
s/^  assign waiting_paused = run_request && !running && paused;$/  assign waiting_paused = 1'b0;/
