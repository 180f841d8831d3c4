source [file dirname [info script]]/load_timing.tcl

set latest_limit 2.7
set spread_limit 0.5

# tree of each clock pin
# a tree is named after the functional clock port that the pin reaches back through
# buffers, inverters, clock gates and the A0 input of its root mux, so the four trees keep
# their names in the shift mode too.
set block [ord::get_db_block]
set tree_of_net {}

proc tree_root {net} {
  if {[dict exists $::tree_of_net $net]} {
    return [dict get $::tree_of_net $net]
  }
  set tree ""
  foreach bterm [$net getBTerms] {
    set tree [string map {clk_ {}} [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {$tree ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A A0 CLK}} {
        set tree [tree_root [$input getNet]]
      }
    }
  }
  dict set ::tree_of_net $net $tree
  return $tree
}

# the timer names instances without the escapes that the database keeps
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc pin_tree {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $::instances $name]} {
    return ""
  }
  set iterm [[dict get $::instances $name] findITerm [get_property $pin lib_pin_name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  tree_root [$iterm getNet]
}

# arrival at every register and macro clock pin
# a pin's arrival is taken midway between its early and late arrival, so the derates add
# nothing to the spread.
set arrivals {}
set failures 0
foreach clock [all_clocks] {
  set name [get_property $clock name]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lsearch -exact [lmap other [get_property $pin clocks] {get_property $other name}] $name] < 0} {
      continue
    }
    # a sink behind an inversion (the scan-out latches) sees the rising edge half a period late,
    # so the earlier of its rise and fall arrivals is taken as the latency of the tree
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set early_fall [get_property $pin arrival_min_fall]
    set late_fall [get_property $pin arrival_max_fall]
    if {[string is double -strict $early_fall] && [string is double -strict $late_fall] && $late_fall < $late} {
      set early $early_fall
      set late $late_fall
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "$name: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    set tree [pin_tree $pin]
    if {$tree eq ""} {
      puts "$name: [get_full_name $pin] reaches no root clock mux"
      set tree none
    }
    dict lappend arrivals [list $name $tree] [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
}

# latest, earliest and spread of each tree
# scan_clk feeds all four trees in the shift mode. the lockup latches take up the difference
# between the trees, so each tree is judged alone and the whole clock is only shown.
set rows [open $::env(CHECKED_ROWS) a]
set groups $arrivals
foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
  set keys [lsearch -all -inline -index 0 [dict keys $arrivals] $clock]
  if {[llength $keys] > 1} {
    dict set groups [list $clock all] [concat {*}[lmap key $keys {dict get $arrivals $key}]]
  }
}
dict for {key items} $groups {
  lassign $key name tree
  set sorted [lsort -real -index 0 $items]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set spread [expr {$latest - $earliest}]
  if {$tree eq "all"} {
    set verdict shown
  } elseif {$tree ne "none" && $latest <= $latest_limit && $spread <= $spread_limit} {
    set verdict pass
  } else {
    set verdict fail
    incr failures
  }
  puts $rows [format "%-6s %-5s %-9s %-5s %6d %8.3f %8.3f %8.3f  %s" $mode $corner $name $tree \
    [llength $items] $latest $earliest $spread $verdict]
  puts [format "%s %s %s %s: latest %.3f ns at %s, earliest %.3f ns at %s" $mode $corner $name $tree \
    $latest $latest_pin $earliest $earliest_pin]
}
close $rows

if {[dict size $arrivals] == 0} {
  puts "$mode $corner: no clock reaches a register"
  incr failures
}

# macros on an earlier branch
# each macro of CHECKED_MACRO_LEAD's master must arrive ahead of the registers that capture its
# read data, by the lead that the setting gives at the slow corner of the functional mode and by
# some of it elsewhere, where every delay is shorter.
if {[info exists ::env(CHECKED_MACRO_LEAD)] && $::env(CHECKED_MACRO_LEAD) ne ""} {
  lassign $::env(CHECKED_MACRO_LEAD) lead_master lead_least lead_most
  set leads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lead_master} {
      continue
    }
    set macro [string map {\\ {}} [$inst getName]]
    set captures {}
    foreach iterm [$inst getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
            lappend captures [string map {\\ {}} [[$load getInst] getName]]/CLK
          }
        }
      }
    }
    set times {}
    foreach name [concat [list $macro/A_CLK] $captures] {
      set pin [get_pins $name]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        puts "macro lead $mode $corner: no arrival at $name"
        incr failures
        set times {}
        break
      }
      lappend times [expr {($early + $late) / 2.0}]
    }
    if {[llength $times] < 2} {
      puts "macro lead $mode $corner: $macro has no capture register"
      incr failures
      continue
    }
    set captured [expr {[tcl::mathop::+ {*}[lrange $times 1 end]] / ([llength $times] - 1)}]
    set lead [expr {$captured - [lindex $times 0]}]
    if {$mode eq "func" && $corner eq "slow"} {
      set ok [expr {$lead >= $lead_least && $lead <= $lead_most}]
      set bound [format "%.3f to %.3f" $lead_least $lead_most]
    } else {
      set ok [expr {$lead > 0 && $lead <= $lead_most}]
      set bound [format "0 to %.3f" $lead_most]
    }
    puts [format "macro lead %s %s: %s at %.3f ns, %d capture registers at %.3f ns on average, lead %.3f ns against %s, %s" \
      $mode $corner $macro [lindex $times 0] [expr {[llength $times] - 1}] $captured $lead $bound \
      [expr {$ok ? "pass" : "fail"}]]
    if {!$ok} {
      incr failures
    }
    incr leads
  }
  if {$leads == 0} {
    puts "macro lead $mode $corner: no macro $lead_master"
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
