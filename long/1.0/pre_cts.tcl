source $::env(RELEASE_21_DIR)/pre_cts.tcl

# latency-buffer macro clocks off the tree
# the tree builder would balance the macros' clock pins with the registers, and they must arrive
# ahead of the capture registers, so the pins leave their net here and hang from an earlier branch
# once the tree is built.
set block [ord::get_db_block]
set ::macro_clock_roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_CLOCK_MASTER)} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 975 "macro clocks: [$inst getName]/A_CLK is not connected"
  }
  dict set ::macro_clock_roots [$inst getName]/A_CLK [[$iterm getNet] getName]
  $iterm disconnect
}
if {[dict size $::macro_clock_roots] != 3} {
  utl::error FLW 977 "macro clocks: [dict size $::macro_clock_roots] macros $::env(MACRO_CLOCK_MASTER), not 3"
}
puts "macro clocks: [dict size $::macro_clock_roots] macro clock pins taken off [lsort -unique [dict values $::macro_clock_roots]]"
