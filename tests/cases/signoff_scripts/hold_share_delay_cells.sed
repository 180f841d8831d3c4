# every buffer of drive 1 and 2 becomes a delay cell
s/^( *- [^ ]+ )sg13g2_buf_[12] /\1sg13g2_dlygate4sd3_1 /
