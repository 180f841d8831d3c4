hierarchy
proc
flatten
opt_clean
clk2fflogic
opt -fast
setundef -undriven -init -zero
techmap
opt -fast
aigmap
opt_clean
