s/assign response_clock_enable = access || !core_running;/assign response_clock_enable = access;/
