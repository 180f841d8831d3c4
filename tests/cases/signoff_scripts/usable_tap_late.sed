# fails with: clock access
# every clock tap lands outside its domain's window in the functional mode at the slow corner
/^func\tslow\t([^\t]*\t){2}-\ttap\t/s/\tyes\t([0-9])/\tno\t\1/
