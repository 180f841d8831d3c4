s/^module drs_accept_queue$/module drs_accept_queue_mutant/
s/^\(      \.enable((push && write_pointer == POINTER_BITS'(entry)) || \)!queue_awake),$/\1!(queue_awake || entry == 21)),/
