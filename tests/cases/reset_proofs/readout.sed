s/\.enable(event_start || !readout_awake)/.enable(event_start)/
