s/^module drs_accept_queue$/module drs_accept_queue_mutant/
s/|| !queue_awake),/|| !(queue_awake || entry == 21)),/
