# east mouths of the latency-buffer channels
# each channel's buses leave it at the column's east end, where cells of the readout and of lane 0
# gathered on release 2.2's first layout, and the global route ended a track over capacity there.
# each mouth is a partial blockage, as the derandomizer and frame-buffer mouths are. it stops below
# any fixed cell in the mouth, because the placer refuses a fixed cell under a blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(MACRO_CHANNEL)

set macros {}
set fixed {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  } elseif {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"} {
    lappend fixed $inst
  }
}
if {[llength $macros] != 3} {
  utl::error FLW 979 "latency-buffer mouths: [llength $macros] latency-buffer macros found, not 3"
}

foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMax] / double($dbu) - $channel}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu) - $channel}]
  set top [expr {[$box yMin] / double($dbu)}]
  foreach cell $fixed {
    set cell_box [$cell getBBox]
    set cell_left [expr {[$cell_box xMin] / double($dbu)}]
    set cell_right [expr {[$cell_box xMax] / double($dbu)}]
    set cell_bottom [expr {[$cell_box yMin] / double($dbu)}]
    set cell_top [expr {[$cell_box yMax] / double($dbu)}]
    if {$cell_right > $left && $cell_left < $right && $cell_top > $bottom && $cell_bottom < $top} {
      set top [expr {min($top, $cell_bottom)}]
    }
  }
  create_blockage -region [list $left $bottom $right $top] -max_density $::env(MACRO_MOUTH_DENSITY)
  puts [format "latency-buffer mouth: x %.2f to %.2f, y %.2f to %.2f at %d%% density" $left $right $bottom \
    $top $::env(MACRO_MOUTH_DENSITY)]
}
