proc fail {reason} {
  puts "FAIL global-route estimates: $reason"
  exit 1
}

foreach name {GRT_ODB GRT_SDC GRT_CORNER GRT_LIBS GRT_TSV GRT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# one corner per session
# the pin arrivals below take the worst of every corner loaded, so each corner has a session.
define_corners $::env(GRT_CORNER)
foreach lib $::env(GRT_LIBS) {
  read_liberty -corner $::env(GRT_CORNER) $lib
}
read_db $::env(GRT_ODB)

# constraints of the stage
# the stage writes its driving cells with the slow library's name, which a session of another
# corner lacks, so the name is dropped and each corner's own cells drive the ports, as the
# project's constraints have them.
set stream [open $::env(GRT_SDC)]
set dropped 0
set lines [lmap line [split [read $stream] \n] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped [regsub { -library [^ ]+} $line {} line]
  }
  set line
}]
close $stream
set sdc [file rootname $::env(GRT_TSV)].sdc
set stream [open $sdc w]
puts $stream [join $lines \n]
close $stream
puts "driving cells without their library: $dropped"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# estimates of the stage
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  set rc_file $::env(LAYER_PARASITICS_FILE)
} else {
  set rc_file $::env(PLATFORM_DIR)/setRC.tcl
}
puts "RC settings: $rc_file"
source $rc_file
estimate_parasitics -global_routing -spef_file $::env(GRT_SPEF)
if {![file exists $::env(GRT_SPEF)]} {
  fail "the estimate wrote no $::env(GRT_SPEF)"
}

# clock arrival at every register and macro clock pin
# midway between early and late, the earlier falling arrival behind an inversion, as in
# final_timing.tcl
set stream [open $::env(GRT_TSV).new w]
set sinks 0
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$name ni [lmap other [get_property $pin clocks] { get_property $other name }]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set early_fall [get_property $pin arrival_min_fall]
    set late_fall [get_property $pin arrival_max_fall]
    if {[string is double -strict $late_fall] && [string is double -strict $early_fall] && $late_fall < $late} {
      set early $early_fall
      set late $late_fall
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no arrival of $name at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2.0}]
    puts $stream [join [list sink $name [get_full_name $pin] [format %.6f $arrival] [format %.6f $late] \
      [format %.6f $early]] \t]
    lappend arrivals $arrival
    incr sinks
  }
  if {[llength $arrivals]} {
    puts [format "clock %s: %d sinks, %.3f to %.3f ns at %s" $name [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $::env(GRT_CORNER)]
  }
}
close $stream
if {$sinks == 0} {
  fail "no clock pins of registers"
}
file rename -force $::env(GRT_TSV).new $::env(GRT_TSV)

# layout of the stage, for the pins of every net
if {[info exists ::env(GRT_DEF)] && $::env(GRT_DEF) ne ""} {
  write_def $::env(GRT_DEF)
}
