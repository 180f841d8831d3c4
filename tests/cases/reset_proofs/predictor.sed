s/\.enable(config_changed || reserve_state != RESERVE_DONE || !predictor_awake)/.enable(config_changed || reserve_state != RESERVE_DONE)/
