# a pause of clk_rx no longer restarts the receive path
s/^  assign restart = running && (!acknowledge_synced || ((slot == 2'd2) && !fill_usable) || pointer_late);$/  assign restart = running \&\& (!acknowledge_synced || ((slot == 2'd2) \&\& !fill_usable));/
