# fails with: mix
# the xnor2 of spare cluster 1 becomes an xor2, which the mix does not hold
s/^( *- spare_c0*1_[^ ]+ )sg13g2_xnor2_1 /\1sg13g2_xor2_1 /
