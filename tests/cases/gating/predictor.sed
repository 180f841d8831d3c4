s/\.enable(push || pop || |done_valid || |release_valid || !predictor_awake)/.enable(push || pop || |done_valid || !predictor_awake)/
