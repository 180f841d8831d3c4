# with SPARE_PLAN_POINTS set, the cover only plans the cluster points on the design already loaded
# and writes them to that file, so that clock taps can be placed for them ahead of the tree. the
# blocks of rows kept free for the stage count as free there.
set plan_file [expr {[info exists ::env(SPARE_PLAN_POINTS)] ? $::env(SPARE_PLAN_POINTS) : ""}]
set seed_file [expr {$plan_file eq "" && [info exists ::env(SPARE_SEED_POINTS)] ? $::env(SPARE_SEED_POINTS) : ""}]

if {$plan_file eq ""} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 1_1_final.odb 1_1_final.sdc

  # the router follows every change from here on, with the flow's layers and adjustments
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_spares.sdc
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open [expr {$plan_file eq "" ? "$::env(REPORTS_DIR)/5_5_spares.txt" : "/dev/null"}] w]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc clean_name {object} {
  string map {\\ {}} [$object getName]
}

# the timer takes extracted wires only from a SPEF file
if {$plan_file eq ""} {
  define_process_corner -ext_model_index 0 X
}
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_5_spares.spef
  read_spef $::env(RESULTS_DIR)/5_5_spares.spef
}

proc report_timing_figures {when} {
  set line [format "spares %s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance and %d fanout violations" \
    $when [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts $line
  puts $::report $line
}

if {$plan_file eq ""} {
  extract
  report_timing_figures "before, release 1.1"
  remove_fillers
}

# every cell of release 1.1 is held
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getId] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# regions
# no spare stands in a macro keep-out, in the cell-free corridors or in the east mouths of the
# derandomizer and frame-buffer channels, where the global route was tightest. the channels
# themselves hold clusters, since their logic needs spares too.
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set keepout $::env(MACRO_KEEPOUT)
set channel $::env(MACRO_CHANNEL)
set forbidden {}
set channels {}
set lb_left $core_right
set lb_bottom $core_top
set east_left $core_right
set east_top $core_bottom
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend forbidden [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
  if {[string match RM_IHPSG13_1P_* [$master getName]]} {
    lappend channels [list $x0 [expr {$y0 - $channel}] $x1 $y0]
    set lb_left [expr {min($lb_left, $x0)}]
    set lb_bottom [expr {min($lb_bottom, $y0)}]
  } else {
    lappend channels [list $x0 $y1 $x1 [expr {$y1 + $channel}]]
    lappend forbidden [list [expr {$x1 - $channel}] $y1 $core_right [expr {$y1 + $channel}]]
    set east_left [expr {min($east_left, $x0)}]
    set east_top [expr {max($east_top, $y1)}]
  }
}
lappend forbidden [list $core_left [expr {$lb_bottom - $channel}] $lb_left $core_top]
lappend forbidden [list [expr {$east_left - $::env(MACRO_EAST_CORRIDOR)}] $core_bottom $east_left [expr {$east_top + $channel}]]

# the floorplan's own blockages, the corridors and the partly filled strip where the latency
# buffers' buses turn south, stay free of spares too
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {$plan_file ne "" && [$blockage getMaxDensity] == 0 && [info exists ::env(SPARE_ROOM)] &&
      abs([um [$box dx]] - [lindex $::env(SPARE_ROOM) 0]) < 0.01} {
    continue
  }
  lappend forbidden [box_um $box]
}

# wires of the ports' own nets
# a spare or a tie wire beside a port's net adds to its capacitance, which the views show at the
# port (a tie net 0.8 fF onto scan_in[0] in a first trial), so no spare stands within the
# clearance of any shape of a port's net, and the router has no reason to rework those nets.
set clearance [expr {round($::env(SPARE_PORT_CLEARANCE) * $dbu)}]
set port_nets {}
set port_wires {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  dict set port_nets [$net getName] $net
}
dict for {name net} $port_nets {
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    lappend port_wires [list [expr {[$shape xMin] - $clearance}] [expr {[$shape yMin] - $clearance}] \
      [expr {[$shape xMax] + $clearance}] [expr {[$shape yMax] + $clearance}]]
  }
}

proc wire_shapes {net} {
  set found {}
  $::shapes begin [$net getWire]
  while {[$::shapes next $::shape]} {
    lappend found [list [$::shape isVia] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]
  }
  lsort $found
}
set port_wiring {}
dict for {name net} $port_nets {
  dict set port_wiring $name [wire_shapes $net]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

# logic and free room on a grid of bins
# a bin's free room is its row area less the cells on it. bins whose centre lies in a barred
# region have none.
set bin $::env(SPARE_BIN)
set columns [expr {int(ceil(($core_right - $core_left) / $bin))}]
set lines [expr {int(ceil(($core_top - $core_bottom) / $bin))}]

proc bin_key {column line} {
  expr {$column * 10000 + $line}
}

proc spread_area {array_name x0 y0 x1 y1} {
  upvar 1 $array_name area
  global bin core_left core_bottom
  for {set column [expr {int(floor(($x0 - $core_left) / $bin))}]} {$column * $bin + $core_left < $x1} {incr column} {
    for {set line [expr {int(floor(($y0 - $core_bottom) / $bin))}]} {$line * $bin + $core_bottom < $y1} {incr line} {
      set left [expr {max($x0, $core_left + $column * $bin)}]
      set right [expr {min($x1, $core_left + ($column + 1) * $bin)}]
      set bottom [expr {max($y0, $core_bottom + $line * $bin)}]
      set top [expr {min($y1, $core_bottom + ($line + 1) * $bin)}]
      if {$right > $left && $top > $bottom} {
        set key [bin_key $column $line]
        if {![info exists area($key)]} {
          set area($key) 0.0
        }
        set area($key) [expr {$area($key) + ($right - $left) * ($top - $bottom)}]
      }
    }
  }
}

foreach row [$block getRows] {
  spread_area row_area {*}[box_um [$row getBBox]]
}

# a logic cell has an input. fill, diodes, decap and tie cells hold no logic that a fix could
# change.
proc is_logic {master} {
  expr {![$master isBlock] && ![regexp {^sg13g2_(fill|decap|antennanp|tiehi|tielo)} [$master getName]]}
}

proc is_register {master} {
  regexp {^sg13g2_(s?dfrbp|dllr)} [$master getName]
}

set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    spread_area used_area {*}[box_um [$inst getBBox]]
  }
  if {[is_logic $master]} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lappend logic_cells [list $x $y $inst]
  }
}

proc bin_centre {key} {
  global bin core_left core_bottom
  list [expr {$core_left + ($key / 10000 + 0.5) * $bin}] [expr {$core_bottom + ($key % 10000 + 0.5) * $bin}]
}

foreach key [array names row_area] {
  lassign [bin_centre $key] x y
  set used [expr {[info exists used_area($key)] ? $used_area($key) : 0.0}]
  set free($key) [expr {[inside $x $y $forbidden] ? 0.0 : max(0.0, $row_area($key) - $used)}]
}

# contents of a cluster
# the cells that small fixes of this design use most, a delay cell for hold where an SRAM input
# is near, and tie cells for every input, at most eight inputs on each since Liberty's fanout limit
# is eight.
set mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_a22oi_1 2
  sg13g2_nand2_1 2
  sg13g2_o21ai_1 2
  sg13g2_inv_1 2
  sg13g2_nor2_1 1
  sg13g2_a21oi_1 1
  sg13g2_xnor2_1 1
  sg13g2_buf_4 2
}
set fanout $::env(SPARE_FANOUT)
set radius $::env(SPARE_RADIUS)

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc beside_channel {x y} {
  foreach box $::channels {
    if {[box_distance $x $y $box] <= $::radius} {
      return 1
    }
  }
  return 0
}

proc cluster_cells {x y} {
  global db mix fanout
  set cells $mix
  if {[beside_channel $x $y]} {
    lappend cells sg13g2_dlygate4sd3_1 1
  }
  set pins 0
  set area 0.0
  foreach {name count} $cells {
    set master [$db findMaster $name]
    incr pins [expr {$count * [llength [input_pins $master]]}]
  }
  lappend cells sg13g2_tielo [expr {($pins + $fanout - 1) / $fanout}]
  return $cells
}

proc cells_area {cells} {
  set area 0.0
  foreach {name count} $cells {
    set master [$::db findMaster $name]
    set area [expr {$area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# free sites
# each row level keeps its row segments, and the spans that cells, macros and the barred regions
# take on it are filed by buckets of 20 um along x.
set first_site [[lindex [$block getRows] 0] getSite]
set site_width [$first_site getWidth]
set row_height [$first_site getHeight]
set bucket [expr {20 * $dbu}]
set levels {}
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set box [$row getBBox]
  dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set forbidden_dbu [lmap box $forbidden { lmap value $box { expr {round($value * $dbu)} } }]

proc take {y x0 x1} {
  global taken bucket
  for {set slot [expr {$x0 / $bucket}]} {$slot <= ($x1 - 1) / $bucket} {incr slot} {
    lappend taken($y,$slot) [list $x0 $x1]
  }
}

# a box takes every site that it touches, as the legalizer sees it
proc take_box {x0 y0 x1 y1} {
  global levels row_height site_width core_left dbu
  set origin [expr {round($core_left * $dbu)}]
  set x0 [expr {$origin + int(floor(($x0 - $origin) / double($site_width))) * $site_width}]
  set x1 [expr {$origin + int(ceil(($x1 - $origin) / double($site_width))) * $site_width}]
  dict for {y segments} $levels {
    if {$y < $y1 && $y + $row_height > $y0} {
      take $y $x0 $x1
    }
  }
}

proc build_taken {} {
  global block taken forbidden_dbu row_height port_wires
  array unset taken
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] - [$box yMin] == $row_height} {
      take [$box yMin] [$box xMin] [$box xMax]
    } else {
      take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach box [concat $forbidden_dbu $port_wires] {
    take_box {*}$box
  }
}

# free pieces of the rows within half_x and half_y of a point, as y, x0, x1, orientation and row origin
proc free_pieces {px py half_x half_y} {
  global levels taken bucket row_height
  set left [expr {$px - $half_x}]
  set right [expr {$px + $half_x}]
  set pieces {}
  dict for {y segments} $levels {
    if {$y < $py - $half_y || $y + $row_height > $py + $half_y} {
      continue
    }
    set spans {}
    for {set slot [expr {$left / $bucket}]} {$slot <= $right / $bucket} {incr slot} {
      if {[info exists taken($y,$slot)]} {
        lappend spans {*}$taken($y,$slot)
      }
    }
    set spans [lsort -integer -index 0 $spans]
    foreach segment $segments {
      lassign $segment origin end orient
      set cursor [expr {max($origin, $left)}]
      set stop [expr {min($end, $right)}]
      foreach span $spans {
        lassign $span x0 x1
        if {$x1 <= $cursor} {
          continue
        }
        if {$x0 >= $stop} {
          break
        }
        if {$x0 > $cursor} {
          lappend pieces [list $y $cursor $x0 $orient $origin]
        }
        set cursor [expr {max($cursor, $x1)}]
      }
      if {$cursor < $stop} {
        lappend pieces [list $y $cursor $stop $orient $origin]
      }
    }
  }
  return $pieces
}

# sites for a cluster's cells, widest first, each at the free site nearest the point. it gives
# master, x, y and orientation for each cell, or nothing where a cell finds no room.
proc pack {px py masters half_x half_y} {
  global site_width row_height
  set pieces [free_pieces $px $py $half_x $half_y]
  set placed {}
  foreach master [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $masters] {
    set width [$master getWidth]
    set best ""
    set index 0
    foreach piece $pieces {
      lassign $piece y x0 x1 orient origin
      set wanted [expr {min(max($px - $width / 2, $x0), $x1 - $width)}]
      set steps [expr {($wanted - $origin) / double($site_width)}]
      foreach x [list [expr {$origin + int(floor($steps)) * $site_width}] [expr {$origin + int(ceil($steps)) * $site_width}]] {
        if {$x >= $x0 && $x + $width <= $x1} {
          set cost [expr {abs($x + $width / 2 - $px) + abs($y + $row_height / 2 - $py)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $x]
          }
        }
      }
      incr index
    }
    if {$best eq ""} {
      return {}
    }
    lassign $best - index x
    lassign [lindex $pieces $index] y x0 x1 orient origin
    lappend placed [list $master $x $y $orient]
    set pieces [lreplace $pieces $index $index [list $y $x0 $x $orient $origin] [list $y [expr {$x + $width}] $x1 $orient $origin]]
  }
  return $placed
}

# cluster points
# a greedy cover of the bins that hold logic. a candidate point is the centre of a bin on a grid
# of two bins. each step takes the point that covers most uncovered logic cells within the
# planning radius and whose cluster finds free sites within the spread around it. the planning
# radius leaves room for a cell's place in its bin and for the cluster's centre under the radius
# of the bar. points whose every bin others cover are then dropped.
set plan_radius $::env(SPARE_PLAN_RADIUS)
set reach [expr {int(floor($plan_radius / $bin))}]
set room_bins [expr {int(ceil($::env(SPARE_SPREAD) / $bin))}]
set spread_dbu [expr {round(($::env(SPARE_SPREAD) - $::env(SPARE_SPREAD_MARGIN)) * $dbu)}]
set cluster_area [cells_area [cluster_cells 0 0]]

proc room {column line} {
  global free room_bins
  set total 0.0
  for {set dx -$room_bins} {$dx <= $room_bins} {incr dx} {
    for {set dy -$room_bins} {$dy <= $room_bins} {incr dy} {
      set key [bin_key [expr {$column + $dx}] [expr {$line + $dy}]]
      if {[info exists free($key)]} {
        set total [expr {$total + $free($key)}]
      }
    }
  }
  return $total
}

proc candidates {needed} {
  global columns lines free
  set found {}
  for {set column 0} {$column < $columns} {incr column 2} {
    for {set line 0} {$line < $lines} {incr line 2} {
      set key [bin_key $column $line]
      if {![info exists free($key)] || $free($key) <= 0} {
        continue
      }
      set space [room $column $line]
      if {$space >= $needed} {
        lappend found [list $key $space]
      }
    }
  }
  return $found
}

proc bin_of_cell {cell} {
  global bin core_left core_bottom
  lassign $cell x y
  bin_key [expr {int(floor(($x - $core_left) / $bin))}] [expr {int(floor(($y - $core_bottom) / $bin))}]
}

proc cluster_masters {x y} {
  set masters {}
  foreach {name count} [cluster_cells $x $y] {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend masters [$::db findMaster $name]
    }
  }
  return $masters
}

# points and their cells' sites that cover the bins of the cells given, and the cells that none
# of them covers
proc cover {cells candidates half_x half_y} {
  global reach dbu
  set counts {}
  foreach cell $cells {
    dict incr counts [bin_of_cell $cell]
  }
  set gain {}
  set covers {}
  set covered_by {}
  set rooms {}
  foreach candidate $candidates {
    lassign $candidate key space
    set column [expr {$key / 10000}]
    set line [expr {$key % 10000}]
    set list {}
    set total 0
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      set span [expr {$reach - abs($dx)}]
      for {set dy -$span} {$dy <= $span} {incr dy} {
        set target [bin_key [expr {$column + $dx}] [expr {$line + $dy}]]
        if {[dict exists $counts $target]} {
          lappend list $target
          incr total [dict get $counts $target]
          dict lappend covered_by $target $key
        }
      }
    }
    if {[llength $list]} {
      dict set covers $key $list
      dict set gain $key $total
      dict set rooms $key $space
    }
  }

  set chosen {}
  set sites {}
  set open $counts
  while {[dict size $open]} {
    set best ""
    dict for {key value} $gain {
      if {$value > 0 && ($best eq "" || $value > [lindex $best 1] ||
          ($value == [lindex $best 1] && [dict get $rooms $key] > [lindex $best 2]))} {
        set best [list $key $value [dict get $rooms $key]]
      }
    }
    if {$best eq ""} {
      break
    }
    set key [lindex $best 0]
    lassign [bin_centre $key] x y
    set placed [pack [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [cluster_masters $x $y] $half_x $half_y]
    if {![llength $placed]} {
      dict set gain $key 0
      continue
    }
    foreach site $placed {
      lassign $site master sx sy
      take $sy $sx [expr {$sx + [$master getWidth]}]
    }
    lappend chosen $key
    dict set sites $key $placed
    foreach target [dict get $covers $key] {
      if {[dict exists $open $target]} {
        set count [dict get $open $target]
        foreach other [dict get $covered_by $target] {
          dict incr gain $other -$count
        }
        dict unset open $target
      }
    }
  }

  # points that others cover wholly
  set times {}
  foreach key $chosen {
    foreach target [dict get $covers $key] {
      dict incr times $target
    }
  }
  set kept {}
  foreach key [lreverse $chosen] {
    set needed 0
    foreach target [dict get $covers $key] {
      if {[dict get $times $target] == 1} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $key
    } else {
      foreach target [dict get $covers $key] {
        dict incr times $target -1
      }
    }
  }
  set left {}
  foreach cell $cells {
    if {[dict exists $open [bin_of_cell $cell]]} {
      lappend left $cell
    }
  }
  list [lmap key [lreverse $kept] { list {*}[bin_centre $key] [dict get $sites $key] }] $left
}

# the last few cells, at the ends of crowded channels, get points that reach them within the
# radius of the bar less a margin for the cluster's centre, by their own places
proc cover_exact {cells candidates limit widths half_y} {
  global dbu
  set chosen {}
  set open $cells
  set tried {}
  while {[llength $open]} {
    set best ""
    foreach candidate $candidates {
      lassign $candidate key space
      if {[dict exists $tried $key]} {
        continue
      }
      lassign [bin_centre $key] x y
      set reached 0
      foreach cell $open {
        if {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) <= $limit} {
          incr reached
        }
      }
      if {$reached && ($best eq "" || $reached > [lindex $best 1] || ($reached == [lindex $best 1] && $space > [lindex $best 2]))} {
        set best [list $key $reached $space]
      }
    }
    if {$best eq ""} {
      break
    }
    set key [lindex $best 0]
    dict set tried $key 1
    lassign [bin_centre $key] x y
    foreach width $widths {
      set placed [pack [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [cluster_masters $x $y] $width $half_y]
      if {[llength $placed]} {
        break
      }
    }
    if {![llength $placed]} {
      continue
    }
    foreach site $placed {
      lassign $site master sx sy
      take $sy $sx [expr {$sx + [$master getWidth]}]
    }
    lappend chosen [list $x $y $placed]
    set open [lmap cell $open {
      expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) <= $limit ? [continue] : $cell}
    }]
  }
  list $chosen $open
}

# clusters
# each cell takes the site that the cover found for it. legalization then runs over the spares
# alone, with every cell of release 1.1 locked and hard blockages over the barred regions. on a
# routed layout it also keeps a new cell's pins off the wires that are there, which moved a few
# cells by up to 20 um (Manhattan), so it may move one as far as SPARE_LEGAL_MOVE, and the spare
# script judges the spread that results.
set prefix $::env(SPARE_PREFIX)
set clusters {}

proc add_cluster {x y placed} {
  global block clusters prefix
  set index [llength $clusters]
  set cells {}
  set copies {}
  foreach site $placed {
    lassign $site master sx sy orient
    set name [string range [$master getName] 7 end]
    dict incr copies $name
    set inst [odb::dbInst_create $block $master [format "%sc%02d_%s_%d" $prefix $index $name [expr {[dict get $copies $name] - 1}]]]
    $inst setOrient $orient
    $inst setLocation $sx $sy
    $inst setPlacementStatus PLACED
    lappend cells $inst
  }
  lappend clusters [list $x $y $cells]
}

proc legalize {} {
  global block forbidden_dbu port_wires clusters
  set before {}
  foreach cluster $clusters {
    foreach inst [lindex $cluster 2] {
      dict set before [$inst getId] [$inst getLocation]
    }
  }
  set blockages [lmap box [concat $forbidden_dbu $port_wires] { odb::dbBlockage_create $block {*}$box }]
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  set moved {}
  foreach cluster $clusters {
    foreach inst [lindex $cluster 2] {
      lassign [dict get $before [$inst getId]] x0 y0
      lassign [$inst getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $::env(SPARE_LEGAL_MOVE) * $::dbu} {
        lappend moved "[clean_name $inst] from ([um $x0], [um $y0]) to ([um $x1], [um $y1])"
      }
      $inst setPlacementStatus LOCKED
    }
  }
  return $moved
}

# a cluster's centre is the centre of the box around its cells
proc centre {cells} {
  set left inf
  set bottom inf
  set right -inf
  set top -inf
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set left [expr {min($left, $x0)}]
    set bottom [expr {min($bottom, $y0)}]
    set right [expr {max($right, $x1)}]
    set top [expr {max($top, $y1)}]
  }
  list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
}

# logic cells with no cluster centre within the radius
proc uncovered {} {
  global clusters logic_cells radius
  set centres [lmap cluster $clusters { centre [lindex $cluster 2] }]
  set left {}
  foreach cell $logic_cells {
    lassign $cell x y
    set near 0
    foreach point $centres {
      if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $radius} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend left $cell
    }
  }
  return $left
}

# seeded points
# the clock taps were placed ahead of the tree for the points that the cover planned on the placed
# design, so those points are taken first wherever their clusters still find room, each covering
# the cells of the bins within the planning radius. the greedy cover then goes on with the rest.
proc seed_cover {cells file} {
  global reach dbu spread_dbu report
  set counts {}
  foreach cell $cells {
    dict incr counts [bin_of_cell $cell]
  }
  set widths [concat $spread_dbu [lmap half $::env(SPARE_LONG_SPREADS) {
    expr {round(($half - $::env(SPARE_SPREAD_MARGIN)) * $dbu)}
  }]]
  set stream [open $file]
  set seeds {}
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] || ![string is double -strict [lindex $line 1]]} {
      utl::error FLW 943 "spares: $file holds a line that is not a point: $line"
    }
    lappend seeds $line
  }
  close $stream
  if {![llength $seeds]} {
    utl::error FLW 944 "spares: no seeded points in $file"
  }
  set chosen {}
  set dropped 0
  foreach seed $seeds {
    set key [bin_of_cell $seed]
    set column [expr {$key / 10000}]
    set line [expr {$key % 10000}]
    set targets {}
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      set span [expr {$reach - abs($dx)}]
      for {set dy -$span} {$dy <= $span} {incr dy} {
        set target [bin_key [expr {$column + $dx}] [expr {$line + $dy}]]
        if {[dict exists $counts $target]} {
          lappend targets $target
        }
      }
    }
    lassign [bin_centre $key] x y
    set placed {}
    if {[llength $targets]} {
      foreach width $widths {
        set placed [pack [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [cluster_masters $x $y] $width $spread_dbu]
        if {[llength $placed]} {
          break
        }
      }
    }
    if {![llength $placed]} {
      incr dropped
      continue
    }
    foreach site $placed {
      lassign $site master sx sy
      take $sy $sx [expr {$sx + [$master getWidth]}]
    }
    lappend chosen [list $x $y $placed]
    foreach target $targets {
      dict unset counts $target
    }
  }
  set left [lmap cell $cells { expr {[dict exists $counts [bin_of_cell $cell]] ? $cell : [continue]} }]
  set line "spares: [llength $chosen] of [llength $seeds] seeded points taken, $dropped without room or logic"
  puts $line
  puts $report $line
  list $chosen $left
}

set pool [candidates $cluster_area]
puts [format "spares: %d candidate points with room for a cluster of %.0f um2" [llength $pool] $cluster_area]
set targets $logic_cells
for {set round 1} {$round <= 3 && [llength $targets]} {incr round} {
  build_taken
  set points {}
  if {$round == 1 && $seed_file ne ""} {
    lassign [seed_cover $targets $seed_file] points targets
  }
  lassign [cover $targets $pool $spread_dbu $spread_dbu] more left
  lappend points {*}$more
  foreach half_x $::env(SPARE_LONG_SPREADS) {
    if {[llength $left]} {
      lassign [cover $left $pool [expr {round(($half_x - $::env(SPARE_SPREAD_MARGIN)) * $dbu)}] $spread_dbu] more left
      lappend points {*}$more
      set line "spares round $round: [llength $more] clusters spread along x up to $half_x um"
      puts $line
      puts $report $line
    }
  }
  if {[llength $left]} {
    set limit [expr {$radius - $::env(SPARE_SPREAD_MARGIN)}]
    set widths [lmap half $::env(SPARE_LONG_SPREADS) { expr {round(($half - $::env(SPARE_SPREAD_MARGIN)) * $dbu)} }]
    lassign [cover_exact $left $pool $limit [concat $spread_dbu $widths] $spread_dbu] more left
    lappend points {*}$more
    set line "spares round $round: [llength $more] clusters within [format %.0f $limit] um of the last cells"
    puts $line
    puts $report $line
  }
  if {[llength $left]} {
    utl::error FLW 940 "spares: [llength $left] logic cells have no point with room for a cluster within $plan_radius um, such as [clean_name [lindex $left 0 2]] at [format "(%.0f, %.0f)" {*}[lrange [lindex $left 0] 0 1]]"
  }
  if {$plan_file ne ""} {
    set plan [open $plan_file w]
    foreach point $points {
      puts $plan [format "%.3f %.3f" {*}[lrange $point 0 1]]
    }
    close $plan
    close $report
    puts "spares: [llength $points] cluster points planned in $plan_file"
    return
  }
  foreach point $points {
    add_cluster {*}$point
  }
  set moved [legalize]
  if {[llength $moved]} {
    utl::error FLW 942 "spares: legalization moved [llength $moved] spare cells by more than $::env(SPARE_LEGAL_MOVE) um from the sites that the cover found, such as [join [lrange $moved 0 2] {, }]"
  }
  set targets [uncovered]
  set line "spares round $round: [llength $points] clusters, [llength $targets] logic cells still over [format %.0f $radius] um from a cluster"
  puts $line
  puts $report $line
}
if {[llength $targets]} {
  utl::error FLW 941 "spares: [llength $targets] logic cells have no cluster within $radius um, such as [clean_name [lindex $targets 0 2]]"
}

# tie nets
# each input goes to the nearest tie cell of its cluster that has room, and outputs stay open.
set cluster_index 0
foreach cluster $clusters {
  lassign $cluster - - cells
  set ties {}
  set loads {}
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
      set net [odb::dbNet_create $block [format "%sc%02d_low_%d" $prefix $cluster_index [llength $ties]]]
      [$inst findITerm L_LO] connect $net
      lappend ties [list $inst $net]
      dict set loads [$inst getId] 0
    }
  }
  foreach inst $cells {
    foreach pin [input_pins [$inst getMaster]] {
      lassign [centre [list $inst]] x y
      set nearest ""
      foreach tie $ties {
        lassign $tie tie_inst net
        if {[dict get $loads [$tie_inst getId]] >= $fanout} {
          continue
        }
        lassign [centre [list $tie_inst]] tx ty
        set gap [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
          set nearest [list $gap $tie_inst $net]
        }
      }
      lassign $nearest - tie_inst net
      [$inst findITerm $pin] connect $net
      dict incr loads [$tie_inst getId]
    }
  }
  incr cluster_index
}
global_connect

# clusters as placed
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^sg13g2_fill} [$master getName]]} {
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match ${prefix}* [clean_name $inst]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set widest 0.0
set cluster_index 0
foreach cluster $clusters {
  lassign $cluster px py cells
  lassign [centre $cells] cx cy
  set spread 0.0
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set spread [expr {max($spread, $cx - $x0, $x1 - $cx, $cy - $y0, $y1 - $cy)}]
  }
  set widest [expr {max($widest, $spread)}]
  puts $report [format "cluster %02d point %.1f %.1f centre %.1f %.1f spread %.1f um, %d cells" \
    $cluster_index $px $py $cx $cy $spread [llength $cells]]
  incr cluster_index
}
set line [format "spares: %d clusters, %.0f um2 of %.0f um2 of standard cells (%.2f%%), widest spread %.1f um" \
  [llength $clusters] $spare_area $cell_area [expr {100 * $spare_area / $cell_area}] $widest]
puts $line
puts $report $line

# routing of the tie nets
# the nets of release 1.1 keep their wires, and the router reworks only those that the new cells
# or the tie wires disturb.
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_spares_drc.rpt -verbose 1

set rerouted [lmap name [dict keys $port_nets] {
  expr {[wire_shapes [dict get $port_nets $name]] eq [dict get $port_wiring $name] ? [continue] : $name}
}]
set line "spares: [llength $rerouted] of [dict size $port_nets] port nets rerouted[expr {[llength $rerouted] ? ", [join [lrange $rerouted 0 4] {, }]" : ""}]"
puts $line
puts $report $line

set_dont_touch [get_cells ${prefix}*]
set_dont_touch [get_nets ${prefix}*]
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getId]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getId]]
  } else {
    $inst setPlacementStatus PLACED
  }
}

extract
report_timing_figures "after"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report

write_db $::env(RESULTS_DIR)/5_5_spares.odb
