# fails with: usable clocks
# the tables lack the functional mode at the typical corner
/^func\ttyp\t/d
