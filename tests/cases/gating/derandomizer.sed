s/\.enable(event_begin || payload_write || head1_write || !derandomizer_awake)/.enable(event_begin || payload_write || !derandomizer_awake)/
