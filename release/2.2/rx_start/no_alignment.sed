# the request rises without the timer aligned
s/^    end else if (stopping && !acknowledge_synced && aligned) begin$/    end else if (stopping \&\& !acknowledge_synced) begin/
