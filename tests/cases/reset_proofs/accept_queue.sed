s/\.enable(accept_q || !queue_awake)/.enable(accept_q)/
