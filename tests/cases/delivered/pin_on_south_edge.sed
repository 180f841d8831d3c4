# fails with: pin rx_data[0] on south
# a receive pin moved from the west edge to the south edge
/^ *- rx_data\[0\] /,/;/ s/(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/\1 ( 700000 360 )/
