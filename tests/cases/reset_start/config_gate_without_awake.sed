# the configuration registers' gate opens only at a register write, so a reset held from the first edge leaves them uncleared
s/assign config_clock_enable = write_access \|\| !core_running;/assign config_clock_enable = write_access;/
