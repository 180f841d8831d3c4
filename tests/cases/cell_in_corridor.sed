# fails with: cells in the routing corridor west of the latency buffers
# the output gate of chain 0 moved into the routing corridor west of the latency buffers
/^ *- scan_out_0_gate / s/PLACED \( -?[0-9]+ -?[0-9]+ \)/PLACED ( 20160 2000000 )/
