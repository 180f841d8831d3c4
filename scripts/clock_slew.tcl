# clock-path slew limits of the mode
# the constraints are read as text first, so a mode without such a limit needs no timing run.
set limits {}
foreach sdc $::env(CHECKED_SDC) {
  set file [open $sdc]
  set command ""
  foreach line [split [read $file] \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*set_max_transition\s} $command] && [string match *-clock_path* $command]} {
      lappend limits [string trim $command]
    }
    set command ""
  }
  close $file
}
if {[llength $limits] == 0} {
  puts "PASS clock slew: $::env(CHECKED_MODE) sets no clock-path slew limit (set_max_transition -clock_path), so there is nothing to measure"
  exit 0
}

source [file dirname [info script]]/load_timing.tcl

# limit of each clock
# the words of each command are substituted in this session, so that get_clocks and
# all_clocks give the clocks that the constraints name. -rise and -fall are not told apart,
# so the slower edge of a pin is held to the limit.
set limit_of {}
foreach command $limits {
  set words [lrange [subst $command] 1 end]
  set value ""
  set clocks {}
  foreach word $words {
    if {[string is double -strict $word]} {
      set value $word
    } elseif {![string match -* $word]} {
      set clocks [concat $clocks $word]
    }
  }
  foreach clock $clocks {
    set name [get_property $clock name]
    if {![dict exists $limit_of $name] || $value < [dict get $limit_of $name]} {
      dict set limit_of $name $value
    }
  }
}

# slew at every pin of the clock network
# the network is every pin that a clock reaches (tree buffers, gates and muxes on both sides,
# and the clock pins of registers and macros), and the clock's own port.
set rows [open $::env(CHECKED_ROWS) a]
set failures 0
set checked 0
set worst_margin 1e30
set reached {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend reached [list $source [get_property $clock name]]
  }
}
foreach pin [get_pins -hierarchical *] {
  foreach clock [get_property $pin clocks] {
    lappend reached [list $pin [get_property $clock name]]
  }
}
foreach item $reached {
  lassign $item pin name
  if {![dict exists $limit_of $name]} {
    continue
  }
  set slew [get_property $pin slew_max]
  set limit [dict get $limit_of $name]
  incr checked
  set margin [expr {$limit - $slew}]
  if {$margin < $worst_margin} {
    set worst_margin $margin
    set worst [format "%s %.3f ns at %s" $name $slew [get_full_name $pin]]
  }
  if {$slew > $limit} {
    incr failures
    if {$failures <= 20} {
      puts $rows [format "%-6s %-5s %-9s %8.3f %8.3f  %s" $mode $corner $name $slew $limit [get_full_name $pin]]
    }
  }
}
close $rows

if {$checked == 0} {
  puts "FAIL clock slew: $mode $corner: no clock pin under a limit"
  exit 1
}
set figure "$mode $corner: $checked pins, worst $worst"
if {$failures > 0} {
  puts "FAIL clock slew: $figure, $failures pins over their limit"
  exit 1
}
puts "PASS clock slew: $figure"
