s/\.enable(increment\[counter\] || !counters_awake)/.enable(increment[counter] || (!counters_awake \&\& counter != 7))/
