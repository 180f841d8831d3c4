s/^module drs_readout$/module drs_readout_mutant/
s/^\(      end else if (\)entry_write) begin$/\1entry_write || entry == 1) begin/
