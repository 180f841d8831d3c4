# register group of each clock gate
# a group is every clock pin that the gate's output reaches through buffers and inverters, so
# the same walk serves before and after the tree is built.
proc ::gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|antenna)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc ::centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# gate, sinks, centre and box of each group, in microns
proc ::gate_groups {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set xs {}
    set ys {}
    foreach sink [gate_sinks $inst] {
      lassign [centre_of $sink] x y
      lappend xs [expr {$x / $dbu}]
      lappend ys [expr {$y / $dbu}]
    }
    if {![llength $xs]} {
      utl::error FLW 960 "clock gates: [$inst getName] clocks nothing"
    }
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    lappend groups [list $inst [llength $xs] $centre $box [lmap x $xs y $ys { list $x $y }]]
  }
  return [lsort -dictionary -index 0 [lmap group $groups { linsert $group 0 [[lindex $group 0] getName] }]]
}

# distance of each gate from its group's centre and from its nearest register (Manhattan), and
# whether it lies in the group's box. a group in two channels can have its centre on a macro, and
# its gate then stands in one of the channels.
proc ::report_gates {title} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set distances {}
  set nearest_distances {}
  set outside 0
  puts "clock gates $title:"
  puts [format "  %-58s %5s %9s %9s %9s %9s %8s %8s  %s" gate sinks centre_x centre_y gate_x gate_y centre nearest box]
  foreach group [gate_groups] {
    lassign $group name gate sinks centre box points
    lassign [centre_of $gate] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    lassign $centre cx cy
    lassign $box x1 y1 x2 y2
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    set nearest [tcl::mathfunc::min {*}[lmap point $points {
      expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
    }]]
    set inside [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
    if {!$inside} {
      incr outside
    }
    lappend distances $distance
    lappend nearest_distances $nearest
    puts [format "  %-58s %5d %9.1f %9.1f %9.1f %9.1f %8.1f %8.1f  %s" [string map {\\ {}} $name] $sinks $cx $cy \
      $x $y $distance $nearest [expr {$inside ? "inside" : "outside"}]]
  }
  set sorted [lsort -real $distances]
  set nearest_sorted [lsort -real $nearest_distances]
  puts [format "clock gates %s: %d gates, to the group's centre median %.1f um and largest %.1f um, to the nearest register largest %.1f um, %d outside their group's box" \
    $title [llength $sorted] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] \
    [lindex $nearest_sorted end] $outside]
}
