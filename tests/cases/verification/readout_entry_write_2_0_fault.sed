s/^module drs_readout$/module drs_readout_mutant/
s/^\(      end else if (\)entry_write) begin$/\1entry == 1 ? !entry_write : entry_write) begin/
