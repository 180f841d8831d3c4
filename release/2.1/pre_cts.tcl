source $::env(CTS_PARTS_TCL)

# clock taps
# a tap is a leaf of its domain beside a spare cluster that has no usable clock net near it, so
# the tree builder builds and balances it with the rest
if {$::env(CLOCK_TAPS_TCL) eq ""} {
  puts "clock taps: none, since CLOCK_TAPS_TCL is empty"
} else {
  source $::env(CLOCK_TAPS_TCL)
}
