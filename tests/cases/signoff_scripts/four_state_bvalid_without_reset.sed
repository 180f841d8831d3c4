# the write response valid of the AXI4-Lite slave loses its reset value
/^      s_axi_bvalid <= 1'b0;$/d
