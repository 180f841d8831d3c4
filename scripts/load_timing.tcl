# one corner and one mode
foreach lib $::env(CHECKED_LIBS) {
  read_liberty $lib
}
source [file dirname [info script]]/load_layout.tcl

# parasitics
# a layout without routing has only the estimate from placement, and every figure then rests on it.
if {$::env(CHECKED_SPEF) ne ""} {
  read_spef $::env(CHECKED_SPEF)
  set parasitics "extracted, [file tail $::env(CHECKED_SPEF)]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# constraints
# the port budgets count from the mean arrival at the registers, as they do once the tree is
# built, so the parasitics are read first.
set ::clock_tree_built 1
foreach sdc $::env(CHECKED_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set mode $::env(CHECKED_MODE)
set corner $::env(CHECKED_CORNER)
puts "$mode $corner: parasitics $parasitics"
