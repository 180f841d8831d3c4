s/^module drs_rx_start$/module drs_rx_start_mutant/
/end else if (restart) begin/,/end else if (row_capture) begin/s/^      read_pointer <= 3'd0;$/      read_pointer <= 3'd0;\n      start_fill[1] <= 1'b1;/
