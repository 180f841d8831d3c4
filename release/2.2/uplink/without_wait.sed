# link_enable rises in the first cycle after the core reset, without waiting for both uplinks to show
# it low
s/^    end else if (enable_seen_sampled == '0) begin$/    end else begin/
