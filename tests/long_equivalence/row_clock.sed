s/always_ff @(posedge row_clock\[part\] or negedge rst_n)/always_ff @(posedge clk or negedge rst_n)/
