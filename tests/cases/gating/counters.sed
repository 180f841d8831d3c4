s/\.enable(increment\[counter\] || !counters_awake)/.enable((counter == 2 ? increment[1] : increment[counter]) || !counters_awake)/
