s/\.enable(read_sampled || !buffer_awake)/.enable((read_sampled \&\& part != 1) || !buffer_awake)/
