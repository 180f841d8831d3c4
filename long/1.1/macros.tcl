source $::env(LONG_DIR)/macros.tcl

# room for the spare clusters beside the landing strip
# the wider landing strip holds no spares, and the lanes east of it fill every row, so on the first
# layout with it three cells there had no room for a cluster within 140 um. pairs of blocks of rows
# stand against the strip's east side, as against the corridors, until the spare stage frees them.
set landing_right [expr {$lb_right + $::env(MACRO_LANDING_WIDTH)}]
set rooms [expr {max(1, int(ceil(($core_top - $lb_bottom) / $pitch)))}]
for {set index 0} {$index < $rooms} {incr index} {
  set middle [expr {$lb_bottom + ($core_top - $lb_bottom) * ($index + 0.5) / $rooms}]
  foreach left [list $landing_right [expr {$landing_right + $room_width}]] {
    room $left [expr {$middle - $room_height / 2.0}]
  }
}
puts [format "spare room: %d pairs of blocks of rows against the landing strip at x %.1f" $rooms $landing_right]
