source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_roots.tcl

# timing on extracted wires
# the timer takes extracted wires only from a SPEF file
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}

# a release can extract the routed design by a script of its own
if {[info exists ::env(ECO_EXTRACT_TCL)] && $::env(ECO_EXTRACT_TCL) ne ""} {
  source $::env(ECO_EXTRACT_TCL)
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

# balance buffers behind each root mux of a clock, the mux first
proc balance_chains {clock} {
  set chains {}
  foreach mux [root_muxes $clock] {
    set chain [list $mux]
    while {1} {
      set net [get_nets -of_objects [get_pins -of_objects [lindex $chain end] -filter "direction == output"]]
      set next [get_cells -quiet -of_objects [get_pins -of_objects $net -filter "direction == input"] \
        -filter "name =~ ${clock}_balance_*"]
      if {![llength $next]} {
        break
      }
      lappend chain $next
    }
    lappend chains $chain
  }
  return $chains
}

proc mean_pin_arrival {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# the first buffer behind the mux goes, and its loads move to the mux's net
proc remove_balance_buffer {block buffer} {
  set inst [$block findInst [get_full_name $buffer]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $kept
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

proc route_changes {} {
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}

extract
set before [misses]
report_misses before $before

# balance on extracted wires
# the tree was balanced on placement estimates. the balance buffers behind the root muxes are
# set again here, one stage at a time on every copy of a root mux.
set target [mean_arrival clk_core]
set moves {}
set step 0.0
set expected [dict create clk_core $target]
foreach clock {clk_cfg clk_tx clk_rx} {
  set chain [lindex [balance_chains $clock] 0]
  set arrival [mean_arrival $clock]
  set count 0
  if {[llength $chain] > 1} {
    set mux_output [get_pins -of_objects [lindex $chain 0] -filter "direction == output"]
    set last_output [get_pins -of_objects [lindex $chain end] -filter "direction == output"]
    set step [expr {([get_property $last_output arrival_max_rise] - [get_property $mux_output arrival_max_rise]) \
      / ([llength $chain] - 1)}]
    set count [expr {round(($target - $arrival) / $step)}]
    set count [expr {max($count, 1 - [llength $chain])}]
  }
  dict set expected $clock [expr {$count ? $arrival + $count * $step : $arrival}]
  puts [format "eco balance: clk_core at %.3f ns, %s at %.3f ns, %d stages to add" $target $clock $arrival $count]
  if {$count} {
    lappend moves $clock $count
  }
}

# scan clock at the root muxes
# in the shift mode scan_clk reaches each tree through the A1 input of its root mux, over wires of
# different length from its pin. a clock on scan_clk, kept for this step alone, times those wires.
# the early muxes get buffers ahead of A1, so that the trees end together in the shift mode too.
create_clock -name scan_probe -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
set shift_arrivals {}
foreach clock {clk_core clk_cfg clk_tx clk_rx} {
  set muxes [root_muxes $clock]
  set scan_inputs [get_pins -of_objects $muxes -filter "name == A1"]
  set clock_inputs [get_pins -of_objects $muxes -filter "name == A0"]
  set shift [expr {[mean_pin_arrival $scan_inputs] - [mean_pin_arrival $clock_inputs] + [dict get $expected $clock]}]
  dict set shift_arrivals $clock $shift
  puts [format "eco balance: %s in the shift mode at about %.3f ns" $clock $shift]
}
delete_clock [get_clocks scan_probe]
set shift_target [tcl::mathfunc::max {*}[dict values $shift_arrivals]]
set scan_moves {}
dict for {clock shift} $shift_arrivals {
  set count [expr {$step > 0 ? round(($shift_target - $shift) / $step) : 0}]
  puts [format "eco balance: %d buffers ahead of the scan inputs of %s" $count $clock]
  if {$count} {
    lappend scan_moves $clock $count
  }
}

remove_fillers
global_route -start_incremental
foreach {clock count} $scan_moves {
  set muxes [root_muxes $clock]
  for {set stage 0} {$stage < $count} {incr stage} {
    set_dont_touch [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) \
      -load_pins [get_pins -of_objects $muxes -filter "name == A1"] -location [place_of [lindex $muxes 0]] \
      -buffer_name "scan_[string range $clock 4 end]_balance_$stage" \
      -net_name "scan_[string range $clock 4 end]_balance_$stage"]
  }
}
if {[llength $moves] || [llength $scan_moves]} {
  foreach {clock count} $moves {
    foreach chain [balance_chains $clock] {
      if {$count < 0} {
        foreach buffer [lrange $chain 1 [expr {-$count}]] {
          remove_balance_buffer $block $buffer
        }
      } else {
        set output [get_pins -of_objects [lindex $chain 0] -filter "direction == output"]
        for {set stage 0} {$stage < $count} {incr stage} {
          set_dont_touch [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -net [get_nets -of_objects $output] \
            -location [place_of [lindex $chain 0]] -buffer_name "${clock}_balance_eco_$stage" \
            -net_name "${clock}_balance_eco_$stage"]
        }
      }
    }
  }
  detailed_placement
  route_changes
  extract
  foreach clock {clk_core clk_cfg clk_tx clk_rx} {
    puts [format "eco balance: %s at %.3f ns" $clock [mean_arrival $clock]]
  }
  set before [misses]
  report_misses "after the balance" $before
  global_route -start_incremental
}

# last repairs on the routed design
# the repair runs where a check misses its margin, since sign-off's extraction at the slow and
# fast corners is 12% heavier and lighter than this one.
lassign $before setup hold slew capacitance fanout
if {$setup >= $::env(SETUP_SLACK_MARGIN) && $hold >= $::env(HOLD_SLACK_MARGIN) &&
    $slew + $capacitance + $fanout == 0} {
  puts "eco: nothing to repair"
  global_route -end_incremental
} else {
  repair_design_helper
  if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
  } else {
    repair_timing_helper
  }

  # a hold buffer with a long wire to a macro input can break the slew limit there, so the
  # slews are repaired once more behind the hold repair
  repair_design_helper
  detailed_placement
  route_changes
  extract
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_misses after [misses]

report_design_area
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
