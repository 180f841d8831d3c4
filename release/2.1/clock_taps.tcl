# clock taps for the spare clusters
# the spare stage's own cover runs here on the placed design and writes its points, and taps are
# planned for those points alone. the stage takes the same points first (SPARE_SEED_POINTS), since
# its cover on the final layout alone follows the cells that the tree and the repairs add and
# matched only 28 of 85 points on release 2.0.

# the flow's hooks are sourced inside a proc, and this script keeps its tables in globals
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# planned cluster points
set spare_points [setting CLOCK_TAP_SPARE_POINTS $::env(RESULTS_DIR)/3_spare_points.txt]
file delete $spare_points
set ::env(SPARE_PLAN_POINTS) $spare_points
# the cover holds every cell while it plans, so each cell's placement status is put back after it
set placed_status [lmap inst [[ord::get_db_block] getInsts] { list $inst [$inst getPlacementStatus] }]
source [setting CLOCK_TAP_SPARE_SCRIPT $::env(PROJECT_DIR)/eco/1.2/spares.tcl]
unset ::env(SPARE_PLAN_POINTS)
foreach entry $placed_status {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
if {![file exists $spare_points]} {
  utl::error FLW 965 "clock taps: the spare stage's cover wrote no points to $spare_points"
}
set stream [open $spare_points]
set planned [lmap line [split [read $stream] \n] { expr {[string trim $line] eq "" ? [continue] : $line} }]
close $stream
if {![llength $planned]} {
  utl::error FLW 966 "clock taps: no cluster points in $spare_points"
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix [setting CLOCK_TAP_PREFIX clock_tap_]
set radius $::env(SPARE_RADIUS)
set margin [setting CLOCK_TAP_MARGIN 15]
set reach [expr {$radius - $margin}]
set bin $::env(SPARE_BIN)
set step [expr {2 * $bin}]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc clean_name {object} {
  string map {\\ {}} [$object getName]
}

proc inst_centre {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

if {[llength [lsearch -all -inline [lmap inst [$block getInsts] { clean_name $inst }] ${prefix}*]]} {
  utl::error FLW 960 "clock taps: the design already holds cells named ${prefix}*"
}

# domain of every clock net
# a net traces back through buffers and inverters, through the clock gates, which make it gated,
# and through the root muxes, whose functional input names the domain. the mux output is the
# domain's ungated root.
set domains {clk_core clk_rx clk_tx clk_cfg}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trace {net} {
  global traced
  set name [$net getName]
  if {[info exists traced($name)]} {
    return $traced($name)
  }
  set traced($name) {}
  set found {}
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  set driver [driver_of $net]
  if {[llength $ports]} {
    set found [list [lindex $ports 0] 0 $net]
  } elseif {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        set found [trace $input]
      }
    } elseif {[string match sg13g2_slgcp* $master]} {
      set input [[$inst findITerm CLK] getNet]
      if {$input ne "NULL"} {
        lassign [trace $input] domain - root
        set found [list $domain 1 $root]
      }
    } elseif {[string match sg13g2_mux2* $master]} {
      foreach pin {A0 A1} {
        set input [[$inst findITerm $pin] getNet]
        if {$input ne "NULL"} {
          set domain [lindex [trace $input] 0]
          if {$domain in $::domains} {
            set found [list $domain 0 $net]
          }
        }
      }
    }
  }
  set traced($name) $found
}

# registers by domain
set registers [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(s?dfrbp|dllrq)} $master]} {
    continue
  }
  set iterm [$inst findITerm [expr {[string match sg13g2_dllrq* $master] ? "GATE_N" : "CLK"}]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [trace $net] domain gated root
  if {$domain ni $domains} {
    continue
  }
  dict lappend registers $domain [list {*}[inst_centre $inst] $gated]
  dict set roots $domain [$root getName]
}
foreach domain $domains {
  if {![dict exists $registers $domain]} {
    utl::error FLW 961 "clock taps: no register traces to $domain"
  }
}

# barred regions
# keep-outs, the corridors, the channel mouths and the floorplan's blockages, less the blocks of
# rows that the spare stage frees for its clusters
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set keepout $::env(MACRO_KEEPOUT)
set channel $::env(MACRO_CHANNEL)
set barred {}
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
  lappend barred [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
  if {[string match RM_IHPSG13_1P_* [$master getName]]} {
    set lb_left [expr {min($lb_left, $x0)}]
    set lb_bottom [expr {min($lb_bottom, $y0)}]
  } else {
    lappend barred [list [expr {$x1 - $channel}] $y1 $core_right [expr {$y1 + $channel}]]
    set east_left [expr {min($east_left, $x0)}]
    set east_top [expr {max($east_top, $y1)}]
  }
}
lappend barred [list $core_left [expr {$lb_bottom - $channel}] $lb_left $core_top]
lappend barred [list [expr {$east_left - $::env(MACRO_EAST_CORRIDOR)}] $core_bottom $east_left \
  [expr {$east_top + $channel}]]

lassign $::env(SPARE_ROOM) room_width room_rows
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set rooms {}
foreach blockage [$block getBlockages] {
  lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
  if {abs($x1 - $x0 - $room_width) < 0.01 && abs($y1 - $y0 - $room_rows * $row_height) < 0.01 &&
      [$blockage getMaxDensity] == 0} {
    lappend rooms [list $x0 $y0 $x1 $y1]
  } else {
    lappend barred [list $x0 $y0 $x1 $y1]
  }
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# distance maps
# each map gives, on the spare stage's bins, the Manhattan distance in bins to the nearest bin
# that holds a source. a source may sit anywhere in its bin, so a figure within one bin of the
# limit is settled by the sources themselves.
set columns [expr {int(ceil(($core_right - $core_left) / $bin))}]
set lines [expr {int(ceil(($core_top - $core_bottom) / $bin))}]

proc bin_of {x y} {
  list [expr {int(floor(($x - $::core_left) / $::bin))}] [expr {int(floor(($y - $::core_bottom) / $::bin))}]
}

proc distance_map {points} {
  global columns lines
  set far [expr {$columns + $lines}]
  set map [lrepeat $columns [lrepeat $lines $far]]
  set members {}
  foreach point $points {
    lassign [bin_of {*}[lrange $point 0 1]] column line
    if {$column >= 0 && $column < $columns && $line >= 0 && $line < $lines} {
      lset map $column $line 0
      dict lappend members "$column,$line" [lrange $point 0 1]
    }
  }
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      set value [lindex $map $column $line]
      if {$column > 0} {
        set value [expr {min($value, [lindex $map [expr {$column - 1}] $line] + 1)}]
      }
      if {$line > 0} {
        set value [expr {min($value, [lindex $map $column [expr {$line - 1}]] + 1)}]
      }
      lset map $column $line $value
    }
  }
  for {set column [expr {$columns - 1}]} {$column >= 0} {incr column -1} {
    for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
      set value [lindex $map $column $line]
      if {$column < $columns - 1} {
        set value [expr {min($value, [lindex $map [expr {$column + 1}] $line] + 1)}]
      }
      if {$line < $lines - 1} {
        set value [expr {min($value, [lindex $map $column [expr {$line + 1}]] + 1)}]
      }
      lset map $column $line $value
    }
  }
  list $map $members
}

# whether a source lies within limit um of the point x y
proc within {sources x y limit} {
  lassign $sources map members
  lassign [bin_of $x $y] column line
  set nearest [lindex $map $column $line]
  if {($nearest - 1) * $::bin > $limit} {
    return 0
  }
  if {($nearest + 1) * $::bin <= $limit} {
    return 1
  }
  set span [expr {int(floor($limit / $::bin)) + 1}]
  for {set dx -$span} {$dx <= $span} {incr dx} {
    for {set dy [expr {abs($dx) - $span}]} {$dy <= $span - abs($dx)} {incr dy} {
      set key "[expr {$column + $dx}],[expr {$line + $dy}]"
      if {![dict exists $members $key]} {
        continue
      }
      foreach point [dict get $members $key] {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $limit} {
          return 1
        }
      }
    }
  }
  return 0
}

# logic cells hold an input that a fix could change, as the spare stage counts them
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^sg13g2_(fill|decap|antennanp|tiehi|tielo)} [$master getName]]} {
    lappend logic [inst_centre $inst]
  }
}
set logic_sources [distance_map $logic]

# free sites
# taps go into gaps that the placement left in the rows, and each tie cell into the nearest gap
# beside its flip-flop, so that the legalizer has nothing to move
set flop [$db findMaster [setting CLOCK_TAP_CELL sg13g2_dfrbpq_1]]
set tie [$db findMaster sg13g2_tiehi]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set slack [expr {round([setting CLOCK_TAP_SLACK 25] * $dbu)}]
set row_of_level {}
foreach row [$block getRows] {
  dict lappend row_of_level [[$row getBBox] yMin] $row
}
set first_level [tcl::mathfunc::min {*}[dict keys $row_of_level]]
set spans {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set level [$box yMin]} {$level < [$box yMax]} {incr level $row_step} {
    dict lappend spans $level [list [$box xMin] [$box xMax]]
  }
}

# the legalizer keeps other cells out of the port registers' regions and the hard blockages
set fenced {}
foreach region [$block getRegions] {
  lappend fenced {*}[$region getBoundaries]
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    lappend fenced [$blockage getBBox]
  }
}
foreach box $fenced {
  set level [expr {[$box yMin] - ([$box yMin] - $first_level) % $row_step}]
  for {} {$level < [$box yMax]} {incr level $row_step} {
    dict lappend spans $level [list [$box xMin] [$box xMax]]
  }
}
dict for {level list} $spans {
  dict set spans $level [lsort -integer -index 0 $list]
}

proc free_site {x y width} {
  global dbu row_step row_of_level first_level spans slack site_width
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach shift {0 1 -1 2 -2} {
    set best ""
    set level [expr {$py - ($py - $first_level) % $row_step - $shift * $row_step}]
    if {![dict exists $row_of_level $level]} {
      continue
    }
    foreach row [dict get $row_of_level $level] {
      set box [$row getBBox]
      if {$px >= [$box xMin] - $slack && $px <= [$box xMax] + $slack} {
        set from [expr {max([$box xMin], $px - $slack - $width)}]
        set to [expr {min([$box xMax], $px + $slack + $width)}]
        set cursor $from
        set busy [expr {[dict exists $spans $level] ? [dict get $spans $level] : {}}]
        foreach span [concat $busy [list [list $to $to]]] {
          lassign $span x0 x1
          if {$x1 <= $from} {
            continue
          }
          set start [expr {[$box xMin] + int(ceil(($cursor - [$box xMin]) / double($site_width))) * $site_width}]
          set end [expr {min($x0, $to)}]
          if {$end - $start >= $width} {
            set place [expr {max($start, min($end - $width, $px - $width / 2))}]
            set place [expr {[$box xMin] + int(ceil(($place - [$box xMin]) / double($site_width))) * $site_width}]
            if {$place + $width <= $end && ($best eq "" || abs($place + $width / 2 - $px) < abs([lindex $best 1] + $width / 2 - $px))} {
              set best [list $row $place]
            }
          }
          set cursor [expr {max($cursor, $x1)}]
          if {$x0 >= $to} {
            break
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

proc site_centre {row left} {
  list [expr {($left + [$::flop getWidth] / 2.0) / $::dbu}] [expr {([[$row getBBox] yMin] + $::row_step / 2.0) / $::dbu}]
}

# points where a cluster will stand
# a cluster's centre lies within the margin of its point (9.6 um at most on release 2.0), so a point
# counts with everything within the radius plus the margin, and is served only by a net within the
# radius less the margin
set points $planned

# tap sites
# every gap of the rows that holds the flip-flop gives sites, one in each grid step along it,
# outside the barred regions and the blocks kept for the clusters
set tap_sites {}
set taken_steps {}
dict for {level row_list} $row_of_level {
  set busy [expr {[dict exists $spans $level] ? [dict get $spans $level] : {}}]
  foreach row $row_list {
    set box [$row getBBox]
    set cursor [$box xMin]
    foreach span [concat $busy [list [list [$box xMax] [$box xMax]]]] {
      lassign $span x0 x1
      if {$x1 <= [$box xMin]} {
        continue
      }
      set end [expr {min($x0, [$box xMax])}]
      for {set left $cursor} {$left + [$flop getWidth] <= $end} {incr left [expr {round($step * $dbu / $site_width) * $site_width}]} {
        lassign [site_centre $row $left] x y
        set key [join [bin_of [expr {$x - fmod($x - $core_left, $step)}] $y] ,]
        if {[dict exists $taken_steps $key] || [inside $x $y $barred] || [inside $x $y $rooms]} {
          continue
        }
        dict set taken_steps $key 1
        lappend tap_sites [list $x $y $row $left]
      }
      set cursor [expr {max($cursor, [$box xMin] + int(ceil(($x1 - [$box xMin]) / double($site_width))) * $site_width)}]
      if {$x0 >= [$box xMax]} {
        break
      }
    }
  }
}
puts [format "clock taps: %d cluster points planned in %s, %d free sites for a tap" \
  [llength $points] $spare_points [llength $tap_sites]]

# points that each domain leaves without a usable net
# an ungated register within the radius of a cluster serves it through its own leaf, so only a
# gated register with no ungated one nearby leaves a cluster without a usable net. in clk_cfg and
# clk_tx, whose windows of sink arrivals are narrow (3 to 6 ps and 62 to 133 ps on a trial), no
# net or only a few leaves are usable, so their ungated registers count as gated ones.
set tapped_domains [setting CLOCK_TAP_EVERY_REGISTER {clk_cfg clk_tx}]
set needs [dict create]
foreach domain $domains {
  set every [expr {$domain in $tapped_domains}]
  set gated [lmap register [dict get $registers $domain] { expr {$every || [lindex $register 2] ? $register : [continue]} }]
  set ungated [lmap register [dict get $registers $domain] { expr {$every || [lindex $register 2] ? [continue] : $register} }]
  set gated_sources [distance_map $gated]
  set ungated_sources [distance_map $ungated]
  set open {}
  foreach point $points {
    lassign $point x y
    if {[within $gated_sources $x $y [expr {$radius + $margin}]] && ![within $ungated_sources $x $y $reach]} {
      lappend open $point
    }
  }
  dict set needs $domain $open
  puts [format "clock taps: %s has %d registers, %d ungated, and leaves %d points without an ungated register within %.0f um" \
    $domain [llength [dict get $registers $domain]] [llength $ungated] [llength $open] $reach]
}

# cover
# a greedy cover: each step takes the open site that serves the most open points within reach.
# gains only fall as points are served, so a site whose gain still leads after it is counted
# again is the best one.
proc nearby {open x y} {
  set found {}
  lassign [bin_of $x $y] column line
  set span [expr {int(ceil($::reach / $::bin)) + 1}]
  for {set dx -$span} {$dx <= $span} {incr dx} {
    for {set dy [expr {abs($dx) - $span}]} {$dy <= $span - abs($dx)} {incr dy} {
      set key "[expr {$column + $dx}],[expr {$line + $dy}]"
      if {[dict exists $open $key]} {
        lassign [dict get $open $key] px py
        if {abs($px - $x) + abs($py - $y) <= $::reach} {
          lappend found $key
        }
      }
    }
  }
  return $found
}

# power budget
# a tap costs its flip-flop and its share of the tree in every cycle of its domain, so the taps are
# planned against a budget, the cheaper domains first. the costs are those that sign-off's power of
# a trial gave per tap and MHz.
set budget [setting CLOCK_TAP_BUDGET_UW 0]
set cost_per_mhz [setting CLOCK_TAP_UW_PER_MHZ 0.21]
set tap_cost [dict create]
foreach domain $domains {
  set period [get_property [get_clocks $domain] period]
  dict set tap_cost $domain [expr {$cost_per_mhz * 1000.0 / $period}]
}
set domains [lsort -command {apply {{a b} {
  expr {[dict get $::tap_cost $a] < [dict get $::tap_cost $b] ? -1 : 1}
}}} $domains]
set over_budget 0

proc spent {} {
  set total 0.0
  foreach tap $::taps {
    set total [expr {$total + [dict get $::tap_cost [lindex $tap 2]]}]
  }
  return $total
}

proc plan_taps {domain points} {
  set open {}
  foreach point $points {
    dict set open [join [bin_of {*}$point] ,] $point
  }
  set gains {}
  foreach site $::tap_sites {
    set count [llength [nearby $open {*}[lrange $site 0 1]]]
    if {$count} {
      lappend gains [list $count {*}$site]
    }
  }
  while {[dict size $open]} {
    set gains [lsort -integer -decreasing -index 0 $gains]
    if {![llength $gains]} {
      lassign [lindex [dict values $open] 0] px py
      utl::error FLW 962 "clock taps: no open site within $::reach um of the point [format "(%.1f, %.1f)" $px $py] for $domain"
    }
    set gains [lassign $gains best]
    lassign $best - x y row place
    set served [nearby $open $x $y]
    if {![llength $served]} {
      continue
    }
    if {[llength $gains] && [llength $served] < [lindex $gains 0 0]} {
      lappend gains [list [llength $served] $x $y $row $place]
      continue
    }
    if {![site_free $row $place [$::flop getWidth]]} {
      continue
    }
    if {$::budget > 0 && [spent] + [dict get $::tap_cost $domain] > $::budget} {
      set ::over_budget 1
      return
    }
    foreach key $served {
      dict unset open $key
    }
    add_tap $domain $x $y $row $place [llength $served]
  }
}

# tap cells
# a tap is a flip-flop without scan, so that the chains and the scan check leave it alone, with
# D and RESET_B on a tie-high cell of its own and Q open. it holds 1 after the first edge and
# loads its leaf as a register does.
set taps {}
set numbers [dict create]

proc add_tap {domain x y row left served} {
  global block flop tie taps numbers roots prefix spans
  dict incr numbers $domain
  set name "${prefix}${domain}_planned_[dict get $numbers $domain]"
  set inst [odb::dbInst_create $block $flop $name]
  set tie_inst [odb::dbInst_create $block $tie "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_high"]
  [$inst findITerm CLK] connect [$block findNet [dict get $roots $domain]]
  [$inst findITerm D] connect $tie_net
  [$inst findITerm RESET_B] connect $tie_net
  [$tie_inst findITerm L_HI] connect $tie_net
  take $row $left [$flop getWidth]
  set tie_site [free_site $x $y [$tie getWidth]]
  if {$tie_site eq ""} {
    utl::error FLW 964 "clock taps: no gap for the tie cell of $name near [format "(%.1f, %.1f)" $x $y]"
  }
  take {*}$tie_site [$tie getWidth]
  foreach cell [list $inst $tie_inst] site [list [list $row $left] $tie_site] {
    lassign $site cell_row location
    $cell setOrient [$cell_row getOrient]
    $cell setLocation $location [[$cell_row getBBox] yMin]
    $cell setPlacementStatus PLACED
  }
  lappend taps [list $inst $tie_inst $domain $x $y $served]
}

proc site_free {row left width} {
  set level [[$row getBBox] yMin]
  foreach span [expr {[dict exists $::spans $level] ? [dict get $::spans $level] : {}}] {
    lassign $span x0 x1
    if {$x0 < $left + $width && $x1 > $left} {
      return 0
    }
  }
  return 1
}

proc take {row left width} {
  set level [[$row getBBox] yMin]
  set busy [expr {[dict exists $::spans $level] ? [dict get $::spans $level] : {}}]
  dict set ::spans $level [lsort -integer -index 0 [concat $busy [list [list $left [expr {$left + $width}]]]]]
}

# legal sites
# only the new cells move, since every other placed cell is held while the legalizer runs
proc legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {![string match ${::prefix}* [clean_name $inst]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc unserved {domain} {
  set placed {}
  foreach tap $::taps {
    if {[lindex $tap 2] eq $domain} {
      lappend placed [inst_centre [lindex $tap 0]]
    }
  }
  set sources [distance_map $placed]
  lmap point [dict get $::needs $domain] { expr {[within $sources {*}$point $::reach] ? [continue] : $point} }
}

# the legalizer also keeps pins off the supply wires, which the free sites above do not see, so a
# tap that it moved is taken out again and its site stays taken for the next round
set rounds [setting CLOCK_TAP_ROUNDS 4]
for {set round 1} {$round <= $rounds} {incr round} {
  foreach domain $domains {
    plan_taps $domain [unserved $domain]
  }
  global_connect
  legalize
  set kept {}
  set removed 0
  foreach tap $taps {
    lassign $tap inst tie_inst domain x y
    lassign [inst_centre $inst] tx ty
    if {abs($tx - $x) + abs($ty - $y) > 0.01} {
      set net [[$tie_inst findITerm L_HI] getNet]
      odb::dbInst_destroy $inst
      odb::dbInst_destroy $tie_inst
      odb::dbNet_destroy $net
      incr removed
    } else {
      lappend kept $tap
    }
  }
  set taps $kept
  set unreached 0
  foreach domain $domains {
    incr unreached [llength [unserved $domain]]
  }
  puts "clock taps round $round: [llength $taps] taps kept, $removed moved by the legalizer and taken out, $unreached points out of reach"
  if {!$unreached} {
    break
  }
}

# names in order of the plan
set numbers [dict create]
foreach tap $taps {
  lassign $tap inst tie_inst domain
  dict incr numbers $domain
  set name "${prefix}${domain}_[expr {[dict get $numbers $domain] - 1}]"
  $inst rename $name
  $tie_inst rename "${name}_tie"
  [[$tie_inst findITerm L_HI] getNet] rename "${name}_high"
}
set_dont_touch [get_cells ${prefix}*_tie]
set_dont_touch [get_nets ${prefix}*_high]

# taps as placed
foreach tap $taps {
  lassign $tap inst tie_inst domain x y served
  lassign [inst_centre $tie_inst] ix iy
  puts [format "clock tap %s: %s at (%.1f, %.1f), %d open points served, tie cell %.1f um away" \
    [clean_name $inst] $domain $x $y $served [expr {abs($ix - $x) + abs($iy - $y)}]]
}
foreach domain $domains {
  set open [unserved $domain]
  if {[llength $open]} {
    puts [format "clock taps: %s leaves %d points without a tap within %.0f um, such as (%.1f, %.1f)" \
      $domain [llength $open] $reach {*}[lindex $open 0]]
  }
}
if {$unreached && !$over_budget} {
  utl::error FLW 963 "clock taps: $unreached points are left without a usable net within $reach um"
}
if {$unreached} {
  puts [format "clock taps: %d points are left without a tap, since the taps take %.0f of the budget of %.0f uW" \
    $unreached [spent] $budget]
}
puts "clock taps: [llength $taps] taps, [join [lmap domain $domains {
  format "%s %d" $domain [expr {[dict exists $numbers $domain] ? [dict get $numbers $domain] : 0}]
}] {, }]"
