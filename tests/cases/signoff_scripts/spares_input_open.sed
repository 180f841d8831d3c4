# fails with: ties
# the first spare A1 pin on a tie net is taken off it and left open
0,/\( spare_c[0-9]+_[^ ]+ A1 \)/s/ \( spare_c[0-9]+_[^ ]+ A1 \)//
