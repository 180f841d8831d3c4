s/\.enable(pop_taken || head_from_push || head_ageing_out || !queue_awake)/.enable(pop_taken || head_from_push || !queue_awake)/
