source [file dirname [info script]]/load_layout.tcl
write_verilog $::env(CHECKED_NETLIST)

set block [ord::get_db_block]

# loads that a chain passes through
# repair can put buffers and delay cells on a chain, so a hop is followed through every cell of
# one input and one output, and through the A input of the gate on scan_en at the chain's end.
# an inverter flips the bit that arrives after it.
proc passing {master pin} {
  expr {[regexp {^sg13g2_(buf|dlygate|inv)} $master] || ([string match sg13g2_and2* $master] && $pin eq "A")}
}

proc next_elements {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
      lappend found [list latch $inst $inverted]
    } elseif {[passing $master $pin]} {
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output [$candidate getNet]
        }
      }
      if {$output ne ""} {
        set flip [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
        set found [concat $found [next_elements $output $flip]]
      }
    }
  }
  return $found
}

# walk each chain from its scan_in port
set table [open $::env(CHECKED_CHAINS) w]
set failures 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set flops 0
  set latches 0
  set inverted 0
  set net [$port getNet]
  set end ""
  set seen {}
  while {$end eq ""} {
    set found [next_elements $net $inverted]
    if {[llength $found] != 1} {
      puts "scan chain $chain: [llength $found] successors after $flops flip-flops"
      set end broken
      break
    }
    lassign [lindex $found 0] kind element inverted
    if {$kind eq "port"} {
      set end $element
      break
    }
    if {[dict exists $seen [$element getName]]} {
      puts "scan chain $chain: loops back to [$element getName]"
      set end broken
      break
    }
    dict set seen [$element getName] 1
    if {$kind eq "flop"} {
      incr flops
    } else {
      incr latches
    }
    set net [[$element findITerm Q] getNet]
    if {$net eq "NULL"} {
      puts "scan chain $chain: [$element getName] drives nothing"
      set end broken
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "scan chain $chain: ends at $end"
    incr failures
  }
  puts $table "$chain $flops $latches $inverted $end"
  puts "scan chain $chain: $flops flip-flops, $latches lockup latches, to $end"
  incr chain
}
close $table

if {$chain == 0 || $failures > 0} {
  puts "FAIL scan shift: $failures of $chain chains do not run from scan_in to scan_out"
  exit 1
}
