source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_0_final.odb 1_0_final.sdc

# the router follows every change from here on, with the flow's layers and adjustments
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set changes [open $::env(REPORTS_DIR)/5_5_eco_changes.txt w]

proc clean_name {object} {
  string map {\\ {}} [$object getName]
}

proc register_name {inst} {
  regsub {\$_[A-Z0-9_]+_$} [clean_name $inst] {} base
  return $base
}

proc is_register {master} {
  regexp {^sg13g2_(s?dfrbp|dllr|dlh|sdfbb)} [$master getName]
}

# input pins that load a net, diodes aside
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# nets whose pins change lose their wires and are routed again
set ::touched {}
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] 1
  }
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

set registers {}
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]]} {
    dict set registers [register_name $inst] $inst
  }
}
set start_cells [llength [$block getInsts]]

# new logic from the resynthesized netlist
# each cone cell is created once, with its nets. a leaf net is the database's own net of the
# register, port or macro pin that drives it in the new netlist.
set leaf_nets {}
set eco_nets {}
set eco_cells {}
set tie_count 0

proc eco_net {key} {
  global block eco_nets leaf_nets
  if {[dict exists $leaf_nets $key]} {
    return [dict get $leaf_nets $key]
  }
  if {![dict exists $eco_nets $key]} {
    dict set eco_nets $key [odb::dbNet_create $block "eco11_net_[dict size $eco_nets]"]
  }
  return [dict get $eco_nets $key]
}

set patch [open $::env(ECO_PATCH)]
set lines {}
while {[gets $patch line] >= 0} {
  lappend lines $line
}
close $patch

# new registers
# each is the scan twin of its master in the new netlist, under that netlist's name. its clock,
# reset and scan enable come later from the nearest register of the same clock and reset.
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set added {}
set siblings {}
foreach line $lines {
  switch [lindex $line 0] {
    add {
      lassign $line - base name net_name master
      if {![dict exists $twins $master]} {
        utl::error FLW 928 "eco: no scan twin for $master of $name"
      }
      if {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
        utl::error FLW 931 "eco: the database already holds $name or $net_name"
      }
      set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
      [$inst findITerm Q] connect [odb::dbNet_create $block $net_name]
      dict set registers $base $inst
      dict set eco_cells [clean_name $inst] $inst
      lappend added $base
      puts $changes "new register [clean_name $inst] [[$inst getMaster] getName]"
    }
    sibling {
      dict lappend siblings [lindex $line 1] [lindex $line 2]
    }
  }
}

foreach line $lines {
  if {[lindex $line 0] ne "leaf"} {
    continue
  }
  lassign $line - key kind name pin
  switch $kind {
    register {
      if {![dict exists $registers $name]} {
        utl::error FLW 920 "eco: the database has no register $name"
      }
      set iterm [[dict get $registers $name] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        utl::error FLW 921 "eco: $name/$pin drives no net"
      }
      dict set leaf_nets $key [$iterm getNet]
    }
    port {
      dict set leaf_nets $key [[$block findBTerm $name] getNet]
    }
    macro {
      dict set leaf_nets $key [[[$block findInst $name] findITerm $pin] getNet]
    }
    tie {
      set master [expr {$name eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set output [expr {$name eq "hi" ? "L_HI" : "L_LO"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] "eco11_tie_[incr tie_count]"]
      set net [odb::dbNet_create $block "eco11_tie_[incr tie_count]_net"]
      [$tie findITerm $output] connect $net
      dict set eco_cells [$tie getName] $tie
      dict set leaf_nets $key $net
    }
  }
}

foreach line $lines {
  switch [lindex $line 0] {
    cell {
      lassign $line - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] "eco11_[string trim $name _]"]
      dict set eco_cells $name $inst
    }
    pin {
      lassign $line - name pin key
      set net [eco_net $key]
      [[dict get $eco_cells $name] findITerm $pin] connect $net
      touch $net
    }
    target {
      lassign $line - name pin key
      set iterm [[dict get $registers $name] findITerm $pin]
      puts $changes "rewired $name/$pin"
      reconnect $iterm [eco_net $key]
    }
  }
}
puts "eco: [dict size $eco_cells] cells and [dict size $eco_nets] nets of new logic"

# removed registers
# the scan chain is closed over each removed flip-flop. its scan input net takes every load of
# its output that leads on along the chain.
proc scan_successor {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ([string match sg13g2_dllrq* $master] && $pin eq "D") ||
      ([string match scan_out_*_gate [clean_name $inst]] && $pin eq "A")} {
    return 1
  }
  if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [loads [$output getNet]] {
          if {[scan_successor $load]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set removed {}
foreach line $lines {
  if {[lindex $line 0] eq "remove"} {
    lappend removed [lindex $line 1]
  }
}
foreach name $removed {
  if {![dict exists $registers $name]} {
    utl::error FLW 922 "eco: the database has no register $name to remove"
  }
  set inst [dict get $registers $name]
  set scan_in [[$inst findITerm SCD] getNet]
  foreach load [loads [[$inst findITerm Q] getNet]] {
    if {[scan_successor $load]} {
      reconnect $load $scan_in
    }
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  puts $changes "removed [clean_name $inst] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  dict unset registers $name
}

# dead logic
# a cell whose outputs load nothing goes, and so do the cells that fed only it. registers,
# macros and cells without outputs stay, and so does the new logic.
proc sweep {} {
  global block changes eco_cells
  set new_cells {}
  dict for {name inst} $eco_cells {
    dict set new_cells [$inst getId] 1
  }
  set swept 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [is_register $master] || [dict exists $new_cells [$inst getId]] ||
          [$master getName] eq "sg13g2_antennanp"} {
        continue
      }
      set outputs 0
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          incr outputs
          set net [$iterm getNet]
          if {$net ne "NULL" && ([llength [loads $net]] || [llength [$net getBTerms]])} {
            set loaded 1
          }
        }
      }
      if {$outputs == 0 || $loaded} {
        continue
      }
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      puts $changes "removed [clean_name $inst] [$master getName]"
      odb::dbInst_destroy $inst
      incr swept
      set again 1
    }
  }

  # nets left without a driver or a load, with their diodes
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    if {[driver $net] eq "" || ![llength [loads $net]]} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
          puts $changes "removed [clean_name $inst] sg13g2_antennanp"
          odb::dbInst_destroy $inst
          incr swept
        }
      }
      if {![llength [$net getITerms]]} {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
  return $swept
}
puts "eco: [sweep] dead cells removed"

# scan chains
# each chain is walked from its scan_in port. an element is a flip-flop, a lockup latch or the
# gate on scan_en at the end.
proc scan_next {net} {
  set found {}
  foreach load [loads $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    set pin [[$load getMTerm] getName]
    if {([string match sg13g2_sdf* $master] && $pin eq "SCD") || ([string match sg13g2_dllrq* $master] && $pin eq "D") ||
        ([string match scan_out_*_gate [clean_name $inst]] && $pin eq "A")} {
      lappend found $load
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [scan_next [$output getNet]]]
        }
      }
    }
  }
  return $found
}

proc chain_elements {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      utl::error FLW 923 "eco: scan chain $chain has [llength $next] successors after [llength $elements] elements"
    }
    set inst [[lindex $next 0] getInst]
    if {[string match scan_out_*_gate [clean_name $inst]]} {
      return $elements
    }
    lappend elements $inst
    set net [[$inst findITerm Q] getNet]
  }
}

# places of the new cells
# a new cell starts at the mean place of the placed cells on its nets, and moves with its
# neighbours until the cone settles. legalization then moves the new cells alone.
proc neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [[$cell getMaster] getName] ne "sg13g2_antennanp" && [$cell getPlacementStatus] ne "NONE"} {
        lappend places [$cell getLocation]
      }
    }
  }
  return $places
}

proc mean_place {places} {
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set unplaced [dict values $eco_cells]
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst $unplaced {
    set places [neighbours $inst]
    if {[llength $places]} {
      $inst setLocation {*}[mean_place $places]
      $inst setPlacementStatus PLACED
    }
  }
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# clock, reset and scan enable of the new registers, from the nearest register of the same clock
# and reset, and a place in that register's scan chain right after it
proc load_count {net} {
  llength [loads $net]
}

# the nearest register, among those given, whose net on the pin has room for one more load
proc nearest_with_room {inst candidates pin} {
  set nearest ""
  foreach candidate $candidates {
    set net [[$candidate findITerm $pin] getNet]
    if {$net eq "NULL" || [load_count $net] >= 8} {
      continue
    }
    set gap [distance $inst $candidate]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $candidate]
    }
  }
  return [lindex $nearest 1]
}

foreach base $added {
  set inst [dict get $registers $base]
  set candidates {}
  foreach other [dict get $siblings $base] {
    if {[dict exists $registers $other] && $other ni $added} {
      lappend candidates [dict get $registers $other]
    }
  }
  set sibling ""
  foreach pin {CLK RESET_B SCE} {
    set source [nearest_with_room $inst $candidates $pin]
    if {$source eq ""} {
      utl::error FLW 929 "eco: no register of the same clock and reset has room on its $pin net for $base"
    }
    [$inst findITerm $pin] connect [[$source findITerm $pin] getNet]
    touch [[$source findITerm $pin] getNet]
    if {$pin eq "CLK"} {
      set sibling $source
    }
  }
  set next [scan_next [[$sibling findITerm Q] getNet]]
  if {[llength $next] != 1} {
    utl::error FLW 930 "eco: [clean_name $sibling] has [llength $next] scan successors"
  }
  reconnect [lindex $next 0] [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect [[$sibling findITerm Q] getNet]
  touch [[$sibling findITerm Q] getNet]
  puts $changes "scan [clean_name $inst] after [clean_name $sibling]"
}

proc flop_count {elements} {
  llength [lsearch -all -inline -glob [lmap inst $elements { [$inst getMaster] getName }] sg13g2_sdf*]
}

set chains 8
set lengths {}
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set elements $chain [chain_elements $chain]
  dict set lengths $chain [flop_count [dict get $elements $chain]]
  incr total [dict get $lengths $chain]
}
puts "eco: scan chains of [dict values $lengths] flip-flops"

# chains are evened out across the boundaries of their clk_core runs. each chain's clk_core run
# is one band of the die by height, in the order of the chains, so neighbouring chains run side by
# side along each boundary. a block of flip-flops moves from one run into its neighbour where the
# two pass closest, and the flow across each boundary is what the chains below it have too many
# or too few. no flip-flop that drives a port, and no lockup latch, gets a new scan load.
proc is_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# a port hangs on the output, straight or behind one buffer
proc drives_port {inst} {
  set net [[$inst findITerm Q] getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach load [loads $net] {
    if {[regexp {^sg13g2_buf} [[[$load getInst] getMaster] getName]]} {
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# length of the clk_core run, which ends at the chain's first lockup latch
proc core_length {elements} {
  set index 0
  foreach inst $elements {
    if {![is_flop $inst]} {
      return $index
    }
    incr index
  }
  return $index
}


# targets of q or q + 1 flip-flops, chosen so that the fewest flip-flops cross a boundary
set quotient [expr {$total / $chains}]
set remainder [expr {$total % $chains}]
proc choices {count picks start} {
  if {$picks == 0} {
    return [list {}]
  }
  set result {}
  for {set first $start} {$first <= $count - $picks} {incr first} {
    foreach rest [choices $count [expr {$picks - 1}] [expr {$first + 1}]] {
      lappend result [concat $first $rest]
    }
  }
  return $result
}
set best ""
foreach longer [choices $chains $remainder 0] {
  set flows {}
  set sum 0
  set cost 0
  for {set chain 0} {$chain < $chains - 1} {incr chain} {
    set target [expr {$quotient + ($chain in $longer ? 1 : 0)}]
    incr sum [expr {[dict get $lengths $chain] - $target}]
    lappend flows $sum
    incr cost [expr {abs($sum)}]
  }
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $flows]
  }
}
set flows [lindex $best 1]

for {set boundary 0} {$boundary < $chains - 1} {incr boundary} {
  set flow [lindex $flows $boundary]
  if {$flow == 0} {
    continue
  }
  set from [expr {$flow > 0 ? $boundary : $boundary + 1}]
  set to [expr {$flow > 0 ? $boundary + 1 : $boundary}]
  set count [expr {abs($flow)}]
  set donor [dict get $elements $from]
  set receiver [dict get $elements $to]
  set donor_core [core_length $donor]
  set receiver_core [core_length $receiver]

  # the block donor[start .. start + count - 1] goes between receiver[point] and receiver[point + 1],
  # with the donor's first and last clk_core flip-flops left in place
  set best ""
  for {set start 1} {$start + $count < $donor_core} {incr start} {
    set before [lindex $donor [expr {$start - 1}]]
    set first [lindex $donor $start]
    set last [lindex $donor [expr {$start + $count - 1}]]
    set after [lindex $donor [expr {$start + $count}]]
    if {[drives_port $before] || [drives_port $last]} {
      continue
    }
    set closing [distance $before $after]
    for {set point 0} {$point + 1 < $receiver_core} {incr point} {
      set previous [lindex $receiver $point]
      set cost [expr {$closing + [distance $previous $first] + [distance $last [lindex $receiver [expr {$point + 1}]]]}]
      if {($best eq "" || $cost < [lindex $best 0]) && ![drives_port $previous]} {
        set best [list $cost $start $point]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 924 "eco: no block of $count flip-flops can move from scan chain $from to $to"
  }
  lassign $best cost start point
  set end [expr {$start + $count - 1}]
  set moved [lrange $donor $start $end]
  set before [lindex $donor [expr {$start - 1}]]
  set after [lindex $donor [expr {$end + 1}]]
  set previous [lindex $receiver $point]
  set next [lindex $receiver [expr {$point + 1}]]

  reconnect [$after findITerm SCD] [[$before findITerm Q] getNet]
  reconnect [[lindex $moved 0] findITerm SCD] [[$previous findITerm Q] getNet]
  reconnect [$next findITerm SCD] [[[lindex $moved end] findITerm Q] getNet]
  puts $changes [format "scan %d flip-flops from chain %d, after %s, to chain %d, after %s, %.1f um of new connections" \
    $count $from [clean_name $before] $to [clean_name $previous] [expr {$cost / double($dbu)}]]

  dict set elements $from [lreplace $donor $start $end]
  dict set elements $to [linsert $receiver [expr {$point + 1}] {*}$moved]
}
puts "eco: [sweep] dead scan buffers removed"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [flop_count [chain_elements $chain]]
}
puts "eco: scan chains of $lengths flip-flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 927 "eco: scan chains still differ by more than one flip-flop"
}

remove_fillers

# only new cells may move or change
# every cell of the start is held in place and kept as it is, while repair sizes and buffers the
# new logic and legalization places it in the free sites.
set start_ids {}
foreach inst [$block getInsts] {
  dict set start_ids [$inst getId] [$inst getPlacementStatus]
}
dict for {name inst} $eco_cells {
  dict unset start_ids [$inst getId]
}
set_dont_touch [get_cells *]
dict for {name inst} $eco_cells {
  unset_dont_touch [sta::db_inst_to_sta $inst]
}
set new_nets {}
dict for {name inst} $eco_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $new_nets [$net getName]]} {
    lappend held_nets [sta::db_net_to_sta $net]
  }
}
set_dont_touch $held_nets

# the new logic crosses the east column from the derandomizers to the scheduler, and sign-off's
# extraction at the slow corner slowed its weak cells on long wires by 0.4 ns more than the
# router's own. its slews are held to 0.75 ns, well inside Liberty's limits, while it is repaired.
set_max_transition 0.75 [current_design]

# the cells of the start stay locked until the end, since repair also moves cells off the supply
# rails that sag most
foreach inst [$block getInsts] {
  if {[dict exists $start_ids [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

proc legalize {} {
  detailed_placement
  global_connect
}

# the timer takes extracted wires only from a SPEF file
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_5_eco.spef
  read_spef $::env(RESULTS_DIR)/5_5_eco.spef
}

proc misses {} {
  return [list \
    [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

proc report_misses {when figures} {
  lassign $figures setup hold slew capacitance fanout
  puts [format "eco %s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance and %d fanout violations" \
    $when $setup $hold $slew $capacitance $fanout]
}

proc route_changes {} {
  dict for {name flag} $::touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $::touched] nets to route again"
  set ::touched {}
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
}

# the new cells are spread by a routability-driven placement around the held cells of the start,
# since their mean places fell in the mouths of the derandomizer channels, which the global route
# then overfilled
global_placement -incremental -routability_driven -density $::env(PLACE_DENSITY) -skip_io
legalize

# first repair on placement estimates
estimate_parasitics -placement
report_misses "placed, before repair" [misses]
repair_design_helper
repair_timing_helper -setup
legalize
estimate_parasitics -placement
report_misses "placed, after repair" [misses]
route_changes

# last repair on extracted wires
extract
set figures [misses]
report_misses "routed" $figures
lassign $figures setup hold slew capacitance fanout
if {$setup < $::env(SETUP_SLACK_MARGIN) || $hold < $::env(HOLD_SLACK_MARGIN) || $slew + $capacitance + $fanout} {
  global_route -start_incremental
  repair_design_helper
  repair_timing_helper
  legalize
  route_changes
  extract
  report_misses "routed, after the last repair" [misses]
}
unset_dont_touch [get_cells *]
unset_dont_touch $held_nets
foreach inst [$block getInsts] {
  if {[dict exists $start_ids [$inst getId]]} {
    $inst setPlacementStatus [dict get $start_ids [$inst getId]]
  }
}

foreach inst [$block getInsts] {
  if {![dict exists $start_ids [$inst getId]]} {
    lassign [$inst getLocation] x y
    set source [expr {[string match eco11_* [clean_name $inst]] ? "" : " by repair"}]
    puts $changes [format "added %s %s %.2f %.2f%s" [clean_name $inst] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $source]
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $changes
puts "eco: [expr {[llength [$block getInsts]] - $start_cells}] cells more than the start, fill included"

write_db $::env(RESULTS_DIR)/5_5_eco.odb
