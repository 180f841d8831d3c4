s/latency_max = rows - 4 \* ACCEPT_DEPTH - 6;/latency_max = rows - 4 * ACCEPT_DEPTH - 5;/
