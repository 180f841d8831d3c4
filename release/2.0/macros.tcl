source $::env(FLOW_DIR)/macros.tcl

# east mouths of the derandomizer and frame-buffer channels
# the scheduler reads every channel from its east end, and its cells crowd the mouths. with
# release 1.1's RTL the global route ended 11 tracks over capacity at the mouth of the third
# derandomizer channel, so each mouth is a partial blockage. the placer leaves such a strip all
# but empty, as it does the landing strip of the latency buffers.
foreach inst [concat $derandomizers $frame_buffers] {
  set box [$inst getBBox]
  set right [expr {[$box xMax] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list [expr {$right - $channel}] $top $core_right [expr {$top + $channel}]] \
    -max_density $::env(MACRO_MOUTH_DENSITY)
}

# room for the spare clusters in the macro channels
# the spare stage places its clusters on the final layout, in free sites within 20 um of each
# point, and the placement of release 2.0 filled the channels so far that 261 cells were left with
# no room for a cluster within 140 um. a few blocks of rows in each channel stay empty until the
# stage, which removes them first (spare_room.tcl). their size is the flow's SPARE_ROOM.
lassign $::env(SPARE_ROOM) room_width room_rows room_pitch
set room_height [expr {$room_rows * $row_height}]

proc spare_room {left right middle} {
  global room_width room_height room_pitch core_bottom row_height
  set rooms [expr {max(1, int(ceil(($right - $left) / $room_pitch)))}]
  set bottom [expr {$core_bottom + round(($middle - $room_height / 2.0 - $core_bottom) / $row_height) * $row_height}]
  for {set room 0} {$room < $rooms} {incr room} {
    set centre [expr {$left + ($right - $left) * ($room + 0.5) / $rooms}]
    create_blockage -region [list [expr {$centre - $room_width / 2.0}] $bottom \
      [expr {$centre + $room_width / 2.0}] [expr {$bottom + $room_height}]]
  }
}

foreach inst $latency_buffers {
  set box [$inst getBBox]
  spare_room [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu) - $channel / 2.0}]
}
foreach inst [concat $derandomizers $frame_buffers] {
  set box [$inst getBBox]
  spare_room [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu) - $channel}] \
    [expr {[$box yMax] / double($dbu) + $channel / 2.0}]
}
