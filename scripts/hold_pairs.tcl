source [file dirname [info script]]/load_timing.tcl

# domains
# in func each clock is a domain, and its ports count with it. in shift every register runs on
# scan_clk through the root mux of its own domain's tree, so each register is given the domain
# of the tree that reaches its clock pin, and the ports form a domain of their own.
set register_masters {}
foreach cell [all_registers -cells] {
  dict set register_masters [get_property $cell ref_name] 1
}

proc instance_of {pin} {
  return [join [lrange [split [get_full_name $pin] /] 0 end-1] /]
}

if {$mode eq "func"} {
  set domains [lsort [lmap clock [all_clocks] { get_name $clock }]]
  foreach domain $domains {
    dict set sources $domain [get_clocks $domain]
    dict set sinks $domain [get_clocks $domain]
  }
} else {
  set block [ord::get_db_block]
  set domain_of {}
  set domains {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_clock_mux_([a-z]+)/u_mux$} $name -> suffix]} {
      continue
    }
    set domain clk_$suffix
    lappend domains $domain
    set queue [list [[$inst findITerm X] getNet]]
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[dict exists $register_masters [[$load getMaster] getName]]} {
          dict set domain_of [string map {\\ {}} [$load getName]] [[$iterm getMTerm] getName] $domain
          continue
        }
        if {[dict exists $seen [$load getName]]} {
          continue
        }
        dict set seen [$load getName] 1
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  if {![llength $domains]} {
    puts "FAIL hold report: no root clock mux u_clock_mux_*/u_mux in $::env(CHECKED_DEF)"
    exit 1
  }

  # a spare flip-flop that no fix has used has every input, its clock too, on a tie net of its
  # cluster, so it hangs on no tree and is left out. a used spare must hang on a tree.
  set unused_spares {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match spare_* $name] || ![dict exists $register_masters [[$inst getMaster] getName]]} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" ||
          ![regexp {^spare_c[0-9]+_low_} [[$iterm getNet] getName]])} {
        set tied 0
      }
    }
    if {$tied} {
      dict set unused_spares $name 1
    }
  }
  puts "$mode $corner: [dict size $unused_spares] unused spare flip-flops left out"

  set domains [lsort $domains]
  foreach domain $domains {
    dict set sources $domain {}
    dict set sinks $domain {}
  }

  # a two-port SRAM hangs on two trees, and each of its pins belongs to the clock of its own port
  # (A_DIN to A_CLK).
  foreach {kind pins} [list sources [all_registers -clock_pins] sinks [all_registers -data_pins]] {
    foreach pin $pins {
      set inst [instance_of $pin]
      set name [lindex [split [get_full_name $pin] /] end]
      if {[dict exists $unused_spares $inst]} {
        continue
      }
      if {![dict exists $domain_of $inst]} {
        puts "FAIL hold report: register $inst hangs on no domain tree"
        exit 1
      }
      set clocks [dict get $domain_of $inst]
      if {[dict size $clocks] > 1} {
        set port [lindex [split $name _] 0]
        set clocks [dict filter $clocks key ${port}_*]
      }
      if {[dict size $clocks] != 1} {
        puts "FAIL hold report: pin [get_full_name $pin] belongs to no one domain tree"
        exit 1
      }
      dict lappend $kind [lindex [dict values $clocks] 0] $pin
    }
  }
  lappend domains ports
  dict set sources ports [all_inputs -no_clocks]
  dict set sinks ports [all_outputs]
}

# kind of endpoint
proc kind_of {endpoint} {
  if {[regexp {/SC[DE]$} $endpoint]} {
    return "scan input"
  }
  if {[string match scan_lockup* $endpoint]} {
    return "lockup latch"
  }
  if {[regexp {/stage_1(\[[0-9]+\])?[^/]*/D$} $endpoint]} {
    return "synchronizer first stage"
  }
  if {[regexp {[/.]u_macro/[^/]+$} $endpoint]} {
    return "SRAM pin"
  }
  if {![string match */* $endpoint]} {
    return "output port"
  }
  return ""
}

# reason for a pair without a hold check
# a pair whose setup paths are timed but whose hold is not has an exception on its hold, which the
# constraints give only to the asynchronous crossings. a pair with neither has no path in this mode.
proc unchecked {launch capture} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -from [dict get $::sources $launch] \
      -to [dict get $::sinks $capture] -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  if {![llength $endpoints]} {
    return "no path in this mode"
  }
  set kinds {}
  set groups {}
  foreach endpoint [lsort -unique $endpoints] {
    set kind [kind_of $endpoint]
    if {$kind eq ""} {
        dict incr groups [regsub -all {\[[0-9]+\]} $endpoint {[*]}]
    } else {
      dict incr kinds $kind
    }
  }
  set parts {}
  dict for {kind count} $kinds {
    lappend parts "$count [expr {$count == 1 ? $kind : "${kind}s"}]"
  }
  dict for {group count} $groups {
    lappend parts "$count at $group"
  }
  return "asynchronous, hold not checked and setup bounded ([join $parts {, }])"
}

# worst hold slack of each launch and capture domain
set rows [open $::env(CHECKED_ROWS) a]
foreach launch $domains {
  foreach capture $domains {
    if {$launch eq "ports" && $capture eq "ports"} {
      continue
    }
    set worst ""
    foreach path [find_timing_paths -path_delay min -from [dict get $sources $launch] \
        -to [dict get $sinks $capture] -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      set line [format "%-6s %-5s %-9s %-9s %9s  %s" $mode $corner $launch $capture - [unchecked $launch $capture]]
    } else {
      set kind [kind_of $endpoint]
      set line [format "%-6s %-5s %-9s %-9s %9.3f  %s%s" $mode $corner $launch $capture $worst $endpoint \
        [expr {$kind eq "" ? "" : " ($kind)"}]]
    }
    puts $rows $line
    puts $line
  }
}
close $rows
