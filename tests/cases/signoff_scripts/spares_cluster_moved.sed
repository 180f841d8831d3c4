# fails with: keep-out
# every cell of spare cluster 1 is moved into the middle latency-buffer macro
s/^( *- spare_c0*1_[^ ]+ [^ ]+ .*\+ (PLACED|FIXED) \( )-?[0-9]+ -?[0-9]+ /\1400000 1750000 /
