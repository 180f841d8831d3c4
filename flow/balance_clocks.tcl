source $::env(FLOW_DIR)/clock_roots.tcl

# balance the trees
# clk_core, clk_cfg and clk_tx are timed together with single-cycle crossings, so the shorter
# trees are delayed to the mean arrival of clk_core. clk_rx follows too, because every tree hangs
# from scan_clk in the shift mode. the buffers go behind the root muxes, so both modes see them.
estimate_parasitics -placement
set target [mean_arrival clk_core]
puts [format "clock balance: clk_core arrives at %.3f ns on average" $target]

foreach clock {clk_cfg clk_tx clk_rx} {
  set added 0
  set step 0.0
  set start [mean_arrival $clock]
  set arrival $start
  while {$target - $arrival > $step / 2} {
    foreach mux [root_muxes $clock] {
      set output [get_pins -of_objects $mux -filter "direction == output"]
      set_dont_touch [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -net [get_nets -of_objects $output] \
        -location [place_of $mux] -buffer_name "${clock}_balance_$added" -net_name "${clock}_balance_$added"]
    }
    incr added
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_arrival $clock]
    # the first buffer can gain nothing, or even time, where it takes a heavy tree off a weak mux
    set step [expr {max(0.0, $arrival - $previous)}]
    if {$added > 40} {
      utl::error FLW 931 "clock balance: $clock is still [expr {$target - $arrival}] ns early after $added buffers"
    }
  }
  puts [format "clock balance: %s from %.3f to %.3f ns with %d buffers behind each root mux" \
    $clock $start $arrival $added]
}

# port buffers
# the sign-off wants a buffer at every clock port, and a port whose root mux stands beside
# scan_clk would drive it straight from the pin.
foreach clock {clk_core clk_cfg clk_tx clk_rx} {
  set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
  set cell [get_cells -of_objects $loads]
  if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
    continue
  }
  set_dont_touch [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -net [get_nets $clock] \
    -location [place_of [lindex [root_muxes $clock] 0]] -buffer_name "${clock}_port" -net_name "${clock}_port"]
  puts "clock balance: buffer at the port of $clock"
}
