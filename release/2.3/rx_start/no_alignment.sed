# the request rises without the timer aligned
s/^    end else if (stopping && !acknowledge_synced && aligned && !paused) begin$/    end else if (stopping \&\& !acknowledge_synced \&\& !paused) begin/
