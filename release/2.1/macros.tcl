source $::env(RELEASE_DIR)/macros.tcl

# room for the spare clusters beside the east corridor
# the strip west of the corridor is crowded, and with the corridor barred and the clearance of the
# port wires taking the gaps left, 20 of its cells had no room for a cluster within 140 um on a
# trial. blocks of rows stand against the corridor's west side until the spare stage frees them.
# they go in pairs abreast at half the flow's pitch, because a port wire that crosses a block (the
# test-mode wire on Metal4 ran down the strip at x 598 on a trial) leaves no piece of its rows wide
# enough for a spare flip-flop.
set corridor_left [expr {$east_left - $::env(MACRO_EAST_CORRIDOR)}]
set pitch [expr {$room_pitch / 2.0}]
set rooms [expr {max(1, int(ceil(($east_top - $core_bottom) / $pitch)))}]
for {set room 0} {$room < $rooms} {incr room} {
  set middle [expr {$core_bottom + ($east_top - $core_bottom) * ($room + 0.5) / $rooms}]
  set bottom [expr {$core_bottom + round(($middle - $room_height / 2.0 - $core_bottom) / $row_height) * $row_height}]
  foreach right [list $corridor_left [expr {$corridor_left - $room_width}]] {
    create_blockage -region [list [expr {$right - $room_width}] $bottom $right [expr {$bottom + $room_height}]]
  }
}
puts [format "spare room: %d pairs of blocks of rows against the east corridor at x %.1f" $rooms $corridor_left]
