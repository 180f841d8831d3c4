# the request rises during a pause, as in release 2.2
s/^    end else if (stopping && !acknowledge_synced && aligned && !paused) begin$/    end else if (stopping \&\& !acknowledge_synced \&\& aligned) begin/
