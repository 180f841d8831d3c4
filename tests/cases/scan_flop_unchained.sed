# u_readout/next_trigger[12] trades scan inputs with the next flip-flop of chain 2, so the chain
# closes over it and still reaches scan_out[2] while the flip-flop itself is in no chain
/\( u_readout\\\/next_trigger\\\[12\\\]\$_DFFE_PP0P_ SCD \)/ { s//( u_readout\\\/next_trigger\\[8\\]$_DFFE_PP0P_ SCD )/; b; }
/\( u_readout\\\/next_trigger\\\[8\\\]\$_DFFE_PP0P_ SCD \)/ s//( u_readout\\\/next_trigger\\[12\\]$_DFFE_PP0P_ SCD )/
