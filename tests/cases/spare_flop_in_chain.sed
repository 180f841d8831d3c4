# a flip-flop of chain 2 renamed as a spare, which no chain may hold
s/u_readout\\\/next_trigger\\\[12\\\]\$_DFFE_PP0P_ /spare_c99_sdfrbpq_1_0 /g
