# a receive pin moved from the west edge to the east edge
/^ *- rx_data\[0\] /,/;/ s/PLACED \( -?[0-9]+ /PLACED ( 9999999 /
