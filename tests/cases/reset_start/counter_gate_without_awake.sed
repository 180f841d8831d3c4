# each counter's gate opens only at its increment, so a reset held from the first edge leaves the counters uncleared
s/\.enable\(increment\[counter\] \|\| !counters_awake\),/.enable(increment[counter]),/
