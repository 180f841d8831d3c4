# the output gate of chain 1 moved into the routing corridor west of the derandomizers
/^ *- scan_out_1_gate / s/PLACED \( -?[0-9]+ -?[0-9]+ \)/PLACED ( 630240 300300 )/
