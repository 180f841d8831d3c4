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
set west_gap [expr {round($::env(MACRO_WEST_GAP) / $site_width) * $site_width}]
set east_gap [expr {round($::env(MACRO_EAST_GAP) / $site_width) * $site_width}]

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

# each channel is written from its outer end and read from its inner end. the latency buffers
# stand off the west edge, so that the row register reaches every channel from the receive side
# and the capture registers leave east. the east column stands off the east edge, so that the
# lanes write from the west and the scheduler reads from the east.

# the global router's gcells are 7.2 um square from the die's origin. a macro edge that cuts a
# gcell leaves it a few tracks, and the router overflowed in such gcells at the corners of both
# columns, so the edge that the buses pass lies on a gcell line.
set gcell $::env(MACRO_GRID)

# latency buffers, flush with the north edge, pins south, east edge just inside a gcell line
set top $core_top
foreach inst $latency_buffers {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set right [expr {ceil(($core_left + $west_gap + $width) / $gcell) * $gcell}]
  set left [expr {$core_left + floor(($right - $width - $core_left) / $site_width) * $site_width}]
  set bottom [expr {$core_bottom + floor(($top - $height - $core_bottom) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set top [expr {$bottom - $channel}]
}

# derandomizers then frame buffers, flush with the south edge, pins north, west edge on a gcell line
set bottom $core_bottom
foreach inst [concat $derandomizers $frame_buffers] {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set left [expr {floor(($core_right - $east_gap - $width) / $gcell) * $gcell}]
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation MX -exact
  $inst setPlacementStatus FIRM
  set bottom [expr {$core_bottom + ceil(($bottom + $height + $channel - $core_bottom) / $row_height) * $row_height}]
}


# latency-buffer column
set column_left $core_right
set column_bottom $core_top
set column_right $core_left
foreach inst $latency_buffers {
  set box [$inst getBBox]
  set column_left [expr {min($column_left, [$box xMin] / double($dbu))}]
  set column_bottom [expr {min($column_bottom, [$box yMin] / double($dbu) - $channel)}]
  set column_right [expr {max($column_right, [$box xMax] / double($dbu))}]
}

# landing zone east of the latency buffers
# the buses of all three channels turn south beside the column's east end, so the placer may fill
# that strip only in part, which leaves its Metal2 and Metal4 tracks to the buses.
create_blockage -region [list $column_right $column_bottom [expr {$column_right + $::env(MACRO_LANDING_WIDTH)}] \
  $core_top] -max_density $::env(MACRO_LANDING_DENSITY)

# routing corridor west of the latency buffers
# the row register reaches the west ends of the channels through this strip, which holds no cells.
if {$west_gap > 0} {
  create_blockage -region [list $core_left $column_bottom $column_left $core_top]
}

# routing corridor west of the east column
# the lanes' write buses run down the column's west edge to the channel mouths, so a strip beside
# the edge holds no cells.
set east_left $core_right
set east_top $core_bottom
foreach inst [concat $derandomizers $frame_buffers] {
  set box [$inst getBBox]
  set east_left [expr {min($east_left, [$box xMin] / double($dbu))}]
  set east_top [expr {max($east_top, [$box yMax] / double($dbu) + $channel)}]
}
create_blockage -region [list [expr {$east_left - $::env(MACRO_EAST_CORRIDOR)}] $core_bottom $east_left $east_top]
