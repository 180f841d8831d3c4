# read path clocks of the latency buffer
# the capture registers of each macro move to the late side of clk_core's tree, through buffers
# ahead of their clock gate, and the macro's clock pin then hangs from a net of the tree through
# buffers beside it, MACRO_CLOCK_LEAD ahead of its capture registers. the macro's read data take
# 7.4 ns of the 8.3 ns cycle at the slow corner, and the earlier clock gives the capture the time
# that the tree takes back elsewhere. arrivals are the slow corner's, with its derates.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(CLOCK_BALANCE_CELL)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
estimate_parasitics -placement

proc arrival_of {name} {
  get_property [get_pins $name] arrival_max_rise
}

proc mean_arrival_of {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [arrival_of $name]}]
  }
  expr {$sum / [llength $names]}
}

# nets of the tree ahead of every clock gate, with the arrival at their driver
proc tree_nets {block root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found [list $net [arrival_of "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# the first cell ahead of a net that is not a buffer or an inverter
proc driver_behind_buffers {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# a chain of buffers in a row at a place, each driving a net of its own
# a net never takes its buffer's name, because a Verilog netlist cannot hold both.
proc make_chain {block master prefix count x y} {
  set buffers {}
  set nets {}
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$stage]
    $buffer setLocation [expr {$x + $stage * [$master getWidth] * 2}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend buffers $buffer
    lappend nets $net
  }
  list $buffers $nets
}

# a pin fed from a net through the first stages of a chain
proc hook_up {pin source chain stages} {
  lassign $chain buffers nets
  $pin disconnect
  foreach buffer $buffers {
    [$buffer findITerm A] disconnect
  }
  foreach buffer [lrange $buffers 0 [expr {$stages - 1}]] net [lrange $nets 0 [expr {$stages - 1}]] {
    [$buffer findITerm A] connect $source
    set source $net
  }
  $pin connect $source
}

proc drop_unused {chain stages} {
  lassign $chain buffers nets
  foreach buffer [lrange $buffers $stages end] net [lrange $nets $stages end] {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# latest register of clk_core
set late 0.0
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![string match sg13g2_dl* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
}
set capture_target [expr {$late - $::env(CAPTURE_CLOCK_MARGIN)}]
puts [format "read path clocks: clk_core's latest register at %.3f ns, capture registers aimed at %.3f ns" \
  $late $capture_target]

set index 0
foreach name [dict keys $::macro_clock_roots] {
  set pin [$block findITerm $name]
  set macro [$pin getInst]
  set root [$block findNet [dict get $::macro_clock_roots $name]]

  # capture registers of this macro and their clock gate
  set captures {}
  set gates {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
          set register [$load getInst]
          lappend captures "[$register getName]/CLK"
          lappend gates [driver_behind_buffers [[$register findITerm CLK] getNet]]
        }
      }
    }
  }
  set gates [lsort -unique $gates]
  if {[llength $captures] != 64 || [llength $gates] != 1 ||
      ![string match sg13g2_slgcp* [[[lindex $gates 0] getMaster] getName]]} {
    utl::error FLW 976 "read path clocks: [$macro getName] has [llength $captures] capture registers behind\
      [llength $gates] drivers, not 64 behind one clock gate"
  }
  set gate [lindex $gates 0]
  set start [mean_arrival_of $captures]

  # capture registers to the late side
  set gate_clock [$gate findITerm CLK]
  set source [$gate_clock getNet]
  lassign [$gate getLocation] gate_x gate_y
  set chain [make_chain $block $buffer_master capture_clock_$index $::env(CAPTURE_CLOCK_STAGES) \
    $gate_x [expr {$gate_y - 2 * $row_height}]]
  set best ""
  for {set stages 0} {$stages <= $::env(CAPTURE_CLOCK_STAGES)} {incr stages} {
    hook_up $gate_clock $source $chain $stages
    estimate_parasitics -placement
    set arrival [mean_arrival_of $captures]
    if {$arrival > $late} {
      break
    }
    set best [list $stages $arrival]
    if {$arrival > $capture_target} {
      break
    }
  }
  lassign $best stages capture
  hook_up $gate_clock $source $chain $stages
  drop_unused $chain $stages
  set target [expr {$capture - $::env(MACRO_CLOCK_LEAD)}]
  puts [format "read path clocks: %s capture registers from %.3f to %.3f ns with %d buffers ahead of %s" \
    [$macro getName] $start $capture $stages [$gate getName]]

  # macro clock pin from a net of the tree near it
  # a net far from the pin comes with a long wire, so only nets with a pin within MACRO_CLOCK_REACH
  # of the macro's clock pin are tried, those that arrive nearest ahead of the target first, each
  # with more buffers until the pin is late.
  lassign [$pin getAvgXY] found pin_x pin_y
  set chain [make_chain $block $buffer_master macro_clock_$index $::env(MACRO_CLOCK_STAGES) \
    [expr {$pin_x - [$buffer_master getWidth]}] \
    [expr {$pin_y - round($::env(MACRO_KEEPOUT) * $dbu) - ($::env(CAPTURE_ROWS) + 1) * $row_height}]]
  set reach [expr {round($::env(MACRO_CLOCK_REACH) * $dbu)}]
  set candidates {}
  foreach entry [tree_nets $block $root] {
    lassign $entry candidate arrival
    if {$arrival > $target} {
      continue
    }
    foreach iterm [$candidate getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found && abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
        lappend candidates [list $candidate [expr {$target - $arrival}]]
        break
      }
    }
  }
  if {![llength $candidates]} {
    utl::error FLW 978 "read path clocks: no net of the tree within $::env(MACRO_CLOCK_REACH) um of $name\
      arrives ahead of [format %.3f $target] ns"
  }
  set best ""
  foreach entry [lrange [lsort -real -index 1 $candidates] 0 3] {
    set candidate [lindex $entry 0]
    for {set stages 0} {$stages <= $::env(MACRO_CLOCK_STAGES)} {incr stages} {
      hook_up $pin $candidate $chain $stages
      estimate_parasitics -placement
      set arrival [arrival_of $name]
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 2] - $target)} {
        set best [list $candidate $stages $arrival]
      }
      if {$arrival > $target} {
        break
      }
    }
  }
  lassign $best candidate stages arrival
  hook_up $pin $candidate $chain $stages
  drop_unused $chain $stages
  puts [format "read path clocks: %s from %s with %d buffers at %.3f ns, %.3f ns ahead of its capture registers" \
    $name [$candidate getName] $stages $arrival [expr {$capture - $arrival}]]
  incr index
}
global_connect
estimate_parasitics -placement

source $::env(RELEASE_21_DIR)/post_cts.tcl
