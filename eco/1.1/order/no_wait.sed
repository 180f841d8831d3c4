s/^\(  assign start = state == WAIT_CREDIT && tx_ok && credit_enough\[chosen_link\]\) && !(hold_active && last_waiting);/\1;/
