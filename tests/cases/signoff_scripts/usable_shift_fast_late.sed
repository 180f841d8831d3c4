# fails with: clock access
# every net and every clock tap lands outside its domain's window in the shift mode at the fast corner alone
/^shift\tfast\t/s/^(([^\t]*\t){17})[^\t]*/\1-1.0000/
/^shift\tfast\t/s/\tyes\t([0-9])/\tno\t\1/g
