s/\.enable(state != SELECT || candidate_found || !scheduler_awake)/.enable(state != SELECT || candidate_found)/
