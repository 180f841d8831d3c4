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
set gcell $::env(MACRO_GRID)

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set latency_buffers [macros_of $block RM_IHPSG13_1P_1024x64_c2_bm_bist]
set derandomizers [macros_of $block RM_IHPSG13_2P_256x32_c2_bm_bist]
set frame_buffers [macros_of $block RM_IHPSG13_2P_256x16_c2_bm_bist]
if {[llength $latency_buffers] != 3 || [llength $derandomizers] != 4 || [llength $frame_buffers] != 2} {
  utl::error FLW 970 "macros: [llength $latency_buffers] latency-buffer, [llength $derandomizers] derandomizer and\
    [llength $frame_buffers] frame-buffer macros, not 3, 4 and 2"
}

proc size_of {inst dbu} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# every pin of these macros lies on the bottom edge in Metal2, so R0 faces them south and MX faces
# them north. the global router's gcells are 7.2 um square from the die's origin, and the edge of
# each column that the buses pass lies on a gcell line, as in release 1.0.

# latency buffers, in the north-west, flush with the north edge, pins south
# the 1,024-row column and the derandomizer column overlap in x, so they no longer stand one above
# the other. the row register reaches the channels' west ends through the corridor west of the
# column, and the capture registers leave east.
set top $core_top
foreach inst $latency_buffers {
  lassign [size_of $inst $dbu] width height
  set right [expr {ceil(($core_left + $west_gap + $width) / $gcell) * $gcell}]
  set left [expr {$core_left + floor(($right - $width - $core_left) / $site_width) * $site_width}]
  set bottom [expr {$core_bottom + floor(($top - $height - $core_bottom) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set top [expr {$bottom - $channel}]
}

# derandomizers, flush with the south edge and the east gap off the east edge, pins north
# the scheduler reads every channel from its east end, and with the column flush with the east
# edge the global route ended up to 6 tracks over on the sliver beside it, so the gap of release
# 1.0 is kept for the wires between the channels' east ends.
set bottom $core_bottom
foreach inst $derandomizers {
  lassign [size_of $inst $dbu] width height
  set left [expr {floor(($core_right - $east_gap - $width) / $gcell) * $gcell}]
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation MX -exact
  $inst setPlacementStatus FIRM
  set bottom [expr {$core_bottom + ceil(($bottom + $height + $channel - $core_bottom) / $row_height) * $row_height}]
}

# frame buffers, the east gap off the east edge above the derandomizers, beside the uplink pins
foreach inst $frame_buffers {
  lassign [size_of $inst $dbu] width height
  set left [expr {floor(($core_right - $east_gap - $width) / $gcell) * $gcell}]
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation MX -exact
  $inst setPlacementStatus FIRM
  set bottom [expr {$core_bottom + ceil(($bottom + $height + $channel - $core_bottom) / $row_height) * $row_height}]
}

# bounds of each column, with the channel on the pin side
proc column {insts channel side dbu} {
  set left Inf
  set bottom Inf
  set right -Inf
  set top -Inf
  foreach inst $insts {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin] / double($dbu))}]
    set bottom [expr {min($bottom, [$box yMin] / double($dbu) - ($side eq "south" ? $channel : 0))}]
    set right [expr {max($right, [$box xMax] / double($dbu))}]
    set top [expr {max($top, [$box yMax] / double($dbu) + ($side eq "north" ? $channel : 0))}]
  }
  list $left $bottom $right $top
}
lassign [column $latency_buffers $channel south $dbu] lb_left lb_bottom lb_right lb_top
lassign [column $derandomizers $channel north $dbu] dr_left dr_bottom dr_right dr_top
lassign [column $frame_buffers $channel north $dbu] fb_left fb_bottom fb_right fb_top
if {$fb_left <= $lb_right} {
  utl::error FLW 971 "macros: the frame-buffer column at x $fb_left overlaps the latency-buffer column, which ends at x $lb_right"
}
puts [format "macros: latency buffers x %.2f to %.2f from y %.2f, derandomizers x %.2f from y %.2f to %.2f,\
  frame buffers x %.2f from y %.2f to %.2f" $lb_left $lb_right $lb_bottom $dr_left $dr_bottom $dr_top \
  $fb_left $fb_bottom $fb_top]

# landing zone east of the latency buffers
# the buses of all three channels turn south beside the column's east end, so the placer may fill
# that strip only in part, which leaves its Metal2 and Metal4 tracks to the buses.
create_blockage -region [list $lb_right $lb_bottom [expr {$lb_right + $::env(MACRO_LANDING_WIDTH)}] \
  $core_top] -max_density $::env(MACRO_LANDING_DENSITY)

# routing corridor west of the latency buffers
if {$west_gap > 0} {
  create_blockage -region [list $core_left $lb_bottom $lb_left $core_top]
}

# routing corridors west of the derandomizer and frame-buffer columns
# the lanes' write buses and the scheduler's read buses run down each column's west edge to the
# channel mouths, so a strip beside the edge holds no cells.
set corridor $::env(MACRO_EAST_CORRIDOR)
create_blockage -region [list [expr {$dr_left - $corridor}] $core_bottom $dr_left $dr_top]
create_blockage -region [list [expr {$fb_left - $corridor}] $fb_bottom $fb_left $fb_top]

# east mouths of the derandomizer and frame-buffer channels
# the scheduler reads every channel from its east end, and its cells crowded the mouths of release
# 1.1's layout, so each mouth is a partial blockage.
foreach inst [concat $derandomizers $frame_buffers] {
  set box [$inst getBBox]
  set right [expr {[$box xMax] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list [expr {$right - $channel}] $top $core_right [expr {$top + $channel}]] \
    -max_density $::env(MACRO_MOUTH_DENSITY)
}

# room for the spare clusters in the macro channels and beside the corridors
# a few blocks of rows stay empty until the spare stage, which removes them first, as in release 2.0
# and 2.1.
lassign $::env(SPARE_ROOM) room_width room_rows room_pitch
set room_height [expr {$room_rows * $row_height}]

proc room {left bottom} {
  upvar room_width room_width room_height room_height core_bottom core_bottom row_height row_height
  set bottom [expr {$core_bottom + round(($bottom - $core_bottom) / $row_height) * $row_height}]
  create_blockage -region [list $left $bottom [expr {$left + $room_width}] [expr {$bottom + $room_height}]]
}

proc channel_rooms {left right middle} {
  upvar room_width room_width room_height room_height room_pitch room_pitch core_bottom core_bottom \
    row_height row_height
  set rooms [expr {max(1, int(ceil(($right - $left) / $room_pitch)))}]
  for {set index 0} {$index < $rooms} {incr index} {
    set centre [expr {$left + ($right - $left) * ($index + 0.5) / $rooms}]
    room [expr {$centre - $room_width / 2.0}] [expr {$middle - $room_height / 2.0}]
  }
}

foreach inst $latency_buffers {
  set box [$inst getBBox]
  channel_rooms [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu) - $channel / 2.0}]
}
foreach inst [concat $derandomizers $frame_buffers] {
  set box [$inst getBBox]
  channel_rooms [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu) - $channel}] \
    [expr {[$box yMax] / double($dbu) + $channel / 2.0}]
}

# pairs of blocks abreast against each corridor's west side at half the pitch, because a port wire
# that crosses a block leaves no piece of its rows wide enough for a spare flip-flop
set pitch [expr {$room_pitch / 2.0}]
set pairs 0
foreach {corridor_left from to} [list [expr {$dr_left - $corridor}] $core_bottom $dr_top \
    [expr {$fb_left - $corridor}] $fb_bottom $fb_top] {
  set rooms [expr {max(1, int(ceil(($to - $from) / $pitch)))}]
  for {set index 0} {$index < $rooms} {incr index} {
    set middle [expr {$from + ($to - $from) * ($index + 0.5) / $rooms}]
    foreach right [list $corridor_left [expr {$corridor_left - $room_width}]] {
      room [expr {$right - $room_width}] [expr {$middle - $room_height / 2.0}]
    }
    incr pairs
  }
}
puts "spare room: $pairs pairs of blocks of rows against the corridors"

# capture registers
# each bit of a latency-buffer macro's read data goes to one capture register, placed and fixed in
# the first rows below the macro's keep-out under its A_DOUT pin, so that the read path is one
# short net with no buffer. the read data arrive 7.4 ns after the macro's clock at the slow corner,
# and a wire across the channel would take the rest of the cycle.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y $row
}
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set core_x [$core xMin]
set core_y [$core yMin]
set placed 0
foreach inst $latency_buffers {
  set box [$inst getBBox]
  set first [expr {$core_y + (([$box yMin] - $keepout - $core_y) / $row_step - 1) * $row_step}]
  set ends {}
  for {set index 0} {$index < $::env(CAPTURE_ROWS)} {incr index} {
    lappend ends [$box xMin]
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set sinks [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $sinks] != 1 || [[[lindex $sinks 0] getMTerm] getName] ne "D" ||
        ![string match sg13g2_sdfrbp* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
      utl::error FLW 972 "capture registers: [$inst getName] pin [[$iterm getMTerm] getName] does not drive one register's D pin alone"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend loads [list $pin_x [[lindex $sinks 0] getInst]]
  }
  if {[llength $loads] != 64} {
    utl::error FLW 973 "capture registers: [$inst getName] has [llength $loads] read data pins with a register, not 64"
  }

  # left to right, each in the row where it lands nearest its pin
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load pin_x register
    set width [[$register getMaster] getWidth]
    set wanted [expr {$core_x + round(double($pin_x - $width / 2 - $core_x) / $site_step) * $site_step}]
    set best ""
    for {set index 0} {$index < $::env(CAPTURE_ROWS)} {incr index} {
      set x [expr {max($wanted, [lindex $ends $index])}]
      if {$best eq "" || $x - $wanted < [lindex $best 0] - $wanted} {
        set best [list $x $index]
      }
    }
    lassign $best x index
    set y [expr {$first - $index * $row_step}]
    if {![dict exists $rows $y]} {
      utl::error FLW 974 "capture registers: no row at y [expr {$y / double($dbu)}] below [$inst getName]"
    }
    $register setOrient [[dict get $rows $y] getOrient]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lset ends $index [expr {$x + $width}]
    incr placed
  }
}
puts "capture registers: $placed placed and fixed below the latency-buffer macros' read data pins"
