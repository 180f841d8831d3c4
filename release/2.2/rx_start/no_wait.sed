# the acknowledgement's synchronizer resets low, as in release 2.0, so the request rises after a core
# reset without waiting for the receive side
s/^  drs_sync #(\.RESET_VALUE(1'b1)) u_sync_acknowledge ($/  drs_sync u_sync_acknowledge (/
