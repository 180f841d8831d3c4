# every buffer of the clock trees is swapped for the weakest one
s/^( *- clkbuf[^ ]* )sg13g2_buf_[0-9]+ /\1sg13g2_buf_1 /
