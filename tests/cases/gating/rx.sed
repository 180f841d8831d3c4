s/assign entry_enable\[entry\] = (write_enable && write_address == 2'(entry))/assign entry_enable[entry] = (write_enable \&\& write_address == 2'(entry) \&\& entry != 0)/
