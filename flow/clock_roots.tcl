# mean late arrival of a clock at its sinks
# latches are left out. the last latch of each scan chain opens on the inverted clock, and its
# rising edge arrives half a period late.
proc mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock in [get_name [get_property $pin clocks]] &&
        ![string match sg13g2_dl* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc place_of {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# root muxes of a clock, behind the buffers or inverters at its port
proc root_muxes {clock} {
  set net [get_nets $clock]
  while {1} {
    set cells [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"] \
      -filter "ref_name != sg13g2_antennanp"]
    set muxes [get_cells -quiet $cells -filter "ref_name =~ sg13g2_mux2*"]
    set buffers [lsearch -all -inline -regexp [lmap cell $cells { get_property $cell ref_name }] {^sg13g2_(buf|inv)_}]
    if {[llength $muxes] || [llength $cells] != 1 || [llength $buffers] != 1} {
      return $muxes
    }
    set net [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
  }
}

