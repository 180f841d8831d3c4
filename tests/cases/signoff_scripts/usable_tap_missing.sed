# fails with: usable clocks
# the tables lack the clock taps in the shift mode at the typical corner
/^shift\ttyp\t([^\t]*\t){2}-\ttap\t/d
