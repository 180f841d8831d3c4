# the first flip-flop on a scan_en net loses its SCE pin, so its chain takes unknown data
0,/\( [^ ]*\$_DFF[A-Z0-9_]*_ SCE \)/s/\( [^ ]*\$_DFF[A-Z0-9_]*_ SCE \)//
