set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set order {core rx tx cfg}

# domain of each flip-flop
# a flip-flop belongs to the root clock mux that its clock pin reaches back through clock gates
# and buffers. each mux sits in u_clock_mux_<domain>.
proc clock_root {net} {
  if {[dict exists $::scan_clock_roots $net]} {
    return [dict get $::scan_clock_roots $net]
  }
  set root ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_clock_mux_(\w+)/} $name -> domain]} {
      set root $domain
    } else {
      set input [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
      set upstream [$inst findITerm $input]
      if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
        set root [clock_root [$upstream getNet]]
      }
    }
  }
  dict set ::scan_clock_roots $net $root
  return $root
}
set ::scan_clock_roots {}

set flops {}
foreach domain $order {
  dict set flops $domain {}
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $domain]} {
    utl::error FLW 901 "scan stitch: [$inst getName] has no clock from a root mux"
  }
  dict lappend flops $domain $inst
}
dict for {domain insts} $flops {
  puts "scan stitch: [llength $insts] flip-flops in $domain"
}

# serpentine order in bands of the given height
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# share of each domain in each chain
# each domain is parted into eight runs that differ by one flip-flop at most. the longer runs
# go round the chains in turn across the domains, so the chains also differ by one at most.
set turn 0
set runs {}
foreach domain $order {
  set count [llength [dict get $flops $domain]]
  set sizes [lrepeat $chains [expr {$count / $chains}]]
  for {set extra 0} {$extra < $count % $chains} {incr extra} {
    set chain [expr {($turn + $extra) % $chains}]
    lset sizes $chain [expr {[lindex $sizes $chain] + 1}]
  }
  set turn [expr {($turn + $count % $chains) % $chains}]

  # each run is one band of the domain, cut by height and walked as a serpentine
  set keyed {}
  foreach inst [dict get $flops $domain] {
    lappend keyed [list [lindex [$inst getLocation] 1] $inst]
  }
  set by_height [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [lindex $sizes $chain]
    set run [lrange $by_height $start [expr {$start + $size - 1}]]
    dict set runs $chain $domain [serpentine $run [expr {20 * $dbu}]]
    incr start $size
  }
}

# nets and cells of the chains
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[string map {\\ {}} [$inst getName]]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc new_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# a domain's run in a chain must not end on the first stage of a synchronizer, whose output would
# then reach a lockup latch or a port beside its second stage. such an end trades places with the
# flip-flop before it.
proc synchronizer_input {inst} {
  regexp {/stage_1(\[\d+\])?\$} [string map {\\ {}} [$inst getName]]
}

# a cell whose outputs drive nothing goes, and so do the cells that only fed it.
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$net getITerms] {
        remove_unloaded [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }
}

# stitch
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set sequence {}
  foreach domain $order {
    foreach inst [dict get $runs $chain $domain] {
      lappend sequence [list $domain $inst]
    }
  }
  for {set index 0} {$index < [llength $sequence]} {incr index} {
    lassign [lindex $sequence $index] domain inst
    set next_domain [lindex $sequence [expr {$index + 1}] 0]
    if {$next_domain ne $domain && [synchronizer_input $inst]} {
      if {$index == 0 || [lindex $sequence [expr {$index - 1}] 0] ne $domain} {
        utl::error FLW 902 "scan stitch: the $domain run of chain $chain would end on [$inst getName]"
      }
      set sequence [lreplace $sequence [expr {$index - 1}] $index [lindex $sequence $index] \
        [lindex $sequence [expr {$index - 1}]]]
    }
  }

  set previous ""
  set previous_domain ""
  foreach item $sequence {
    lassign $item domain inst
    if {$previous eq ""} {
      [$inst findITerm SCD] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    } elseif {$domain ne $previous_domain} {
      # the lockup latch is open while the clock of the run before is low, so the next
      # domain takes the bit half a cycle late, whatever the skew between the two trees.
      set location [$previous getLocation]
      set latch [new_cell sg13g2_dllrq_1 "scan_lockup_${chain}_${domain}" $location]
      set tie [new_cell sg13g2_tiehi "scan_lockup_${chain}_${domain}_tie" $location]
      set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_${domain}_reset"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${domain}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect [output_net $previous Q]
      [$latch findITerm Q] connect $latch_net
      [$inst findITerm SCD] connect $latch_net
      incr lockups
    } else {
      [$inst findITerm SCD] connect [output_net $previous Q]
    }
    set previous $inst
    set previous_domain $domain
  }

  # the RTL ties scan_out low. the tie goes, and a gate on scan_en after the last flip-flop keeps
  # the port low in the functional mode, with no transparent element that could borrow time. a
  # buffer drives the port.
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set location [$previous getLocation]
  set gate [new_cell sg13g2_and2_1 "scan_out_${chain}_gate" $location]
  set gate_net [odb::dbNet_create $block "scan_out_${chain}_gate_x"]
  [$gate findITerm A] connect [output_net $previous Q]
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm X] connect $gate_net
  set buffer [new_cell sg13g2_buf_2 "scan_out_${chain}_buffer" $location]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $scan_out
  puts "scan chain $chain: [llength $sequence] flip-flops"
}
puts "scan stitch: $lockups lockup latches"

# scan_en tree
# scan_en is held by case analysis in the flow's constraints, so repair leaves its net alone.
# the pins are parted by place into groups of eight, each group gets a buffer at its
# centre, and the buffers are grouped the same way until eight at most are left on the port.
proc groups {points} {
  if {[llength $points] <= 8} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {8 * (([llength $sorted] + 7) / 8 / 2)}]
  concat [groups [lrange $sorted 0 [expr {$half - 1}]]] [groups [lrange $sorted $half end]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set points {}
foreach iterm [$scan_enable getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend points [list $x $y $iterm]
}
set level 0
set buffers 0
while {[llength $points] > 8} {
  set upper {}
  set index 0
  foreach group [groups $points] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
    set master [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
    set buffer [new_cell $master "scan_en_tree_${level}_${index}" [list $x $y]]
    # a net may not share its name with a cell, or the netlist cannot be read back
    set net [odb::dbNet_create $block "scan_en_tree_${level}_${index}_out"]
    [$buffer findITerm X] connect $net
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend upper [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  foreach point $upper {
    [lindex $point 2] connect $scan_enable
  }
  set points $upper
  incr level
}
puts "scan_en tree: $buffers buffers in $level levels"

# new cells join the supply nets by the rules of the power grid
global_connect
