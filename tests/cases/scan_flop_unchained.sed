# fails with: 8 chains of
# u_readout/next_trigger[12] and next_trigger[8] trade scan inputs, which closes a loop of
# flip-flops off the chains while every chain still reaches its scan_out (next_trigger[12] alone
# in release 1.0)
/\( u_readout\\\/next_trigger\\\[12\\\]\$_DFFE_PP0P_ SCD \)/ { s//( u_readout\\\/next_trigger\\[8\\]$_DFFE_PP0P_ SCD )/; b; }
/\( u_readout\\\/next_trigger\\\[8\\\]\$_DFFE_PP0P_ SCD \)/ s//( u_readout\\\/next_trigger\\[12\\]$_DFFE_PP0P_ SCD )/
