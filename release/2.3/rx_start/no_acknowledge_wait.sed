# the request rises without waiting for the receive side to drop its acknowledgement
s/^    end else if (stopping && !acknowledge_synced && aligned && !paused) begin$/    end else if (stopping \&\& aligned \&\& !paused) begin/
