set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

# macros by master, in the order of their instance names
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set latency_buffers [macros_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
set derandomizers [macros_of $block RM_IHPSG13_2P_256x32_c2_bm_bist]
set frame_buffers [macros_of $block RM_IHPSG13_2P_256x16_c2_bm_bist]

# every pin of these macros lies on the bottom edge in Metal2, so R0 faces them south and MX
# faces them north. a quarter turn would lay the pins along a side, and is never used.

# latency buffers, flush with the north and west edges, pins south
set top $core_top
foreach inst $latency_buffers {
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set bottom [expr {$core_bottom + floor(($top - $height - $core_bottom) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $core_left $bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set top [expr {$bottom - $channel}]
}

# derandomizers then frame buffers, flush with the south and east edges, pins north
set bottom $core_bottom
foreach inst [concat $derandomizers $frame_buffers] {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set left [expr {$core_left + floor(($core_right - $width - $core_left) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation MX -exact
  $inst setPlacementStatus FIRM
  set bottom [expr {$core_bottom + ceil(($bottom + $height + $channel - $core_bottom) / $row_height) * $row_height}]
}

