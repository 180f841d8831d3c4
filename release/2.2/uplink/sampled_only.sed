# the uplink reads the enable only through its sampled copy, so the first clk_tx edge of a core reset
# still sends a byte of a frame written before it
s/^    end else if (!enable_sampled || !link_enable) begin$/    end else if (!enable_sampled) begin/
