s/\.enable(queue_pop || event_start || !readout_awake)/.enable(queue_pop || !readout_awake)/
