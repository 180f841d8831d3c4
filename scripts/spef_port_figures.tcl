set design $::env(DESIGN_NAME)
set mode $::env(CHECKED_MODE)
set corner $::env(CHECKED_CORNER)
set label "port figures $mode $corner"

proc fail {reason} {
  puts "FAIL $::label: $reason"
  exit 1
}

# one corner alone
foreach lib $::env(CHECKED_LIBS) {
  read_liberty $lib
}
set expected [lsort [lmap lib $::env(CHECKED_LIBS) { file normalize $lib }]]
set loaded [lsort [lmap lib [get_libs -quiet *] { file normalize [get_property $lib filename] }]]
if {$loaded ne $expected} {
  fail "the session holds the libraries {$loaded}, not {$expected}"
}

read_verilog $::env(CHECKED_NETLIST)
link_design $design

# the constraints go in ahead of the parasitics, because a port load that is set after read_spef
# is timed wrongly until the parasitics are read again
read_sdc $::env(CHECKED_SDC)
read_spef $::env(CHECKED_SPEF)

# a driver without parasitics is allowed only on a net with no load, such as an unused macro output
set annotation $::env(CHECKED_FIGURES).annotation
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set lines [split [read $stream] \n]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $lines -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $lines -> partial]} {
  fail "no count of unannotated drivers in $annotation"
}
if {$partial > 0} {
  fail "$partial drivers are partly without parasitics in $::env(CHECKED_SPEF), see $annotation"
}
set unloaded 0
set loaded_nets {}
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  # an input port drives the net of its own name, which get_nets -of_objects does not give for a port
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "report_parasitic_annotation names $name, which is neither a pin nor a port"
  }
  set loads 0
  # an open output, such as a spare cell's, has the net NULL
  if {[llength $net] && $net ne "NULL"} {
    set loads [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]
  }
  if {$loads > 0} {
    lappend loaded_nets [get_full_name $net]
  } else {
    incr unloaded
  }
}
if {$unloaded + [llength $loaded_nets] != $unannotated} {
  fail "$unannotated unannotated drivers counted, [expr {$unloaded + [llength $loaded_nets]}] listed in $annotation"
}
if {[llength $loaded_nets]} {
  fail "[llength $loaded_nets] nets with loads have no parasitics in $::env(CHECKED_SPEF), first [lindex $loaded_nets 0]"
}

# requirements of an input relative to its clock's edge at the source, from the worst path of
# each edge at the port. the port delays of the constraints drop out, so the reference pins of
# the hand-off SDC do not move the figures.
proc requirement {port edge delay} {
  set worst -
  foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
    set points [get_property $path points]
    set data [expr {[$path data_arrival_time] * 1e9 - [get_property [lindex $points 0] arrival]}]
    set clock [expr {[$path target_clk_delay] * 1e9}]
    set margin [expr {[$path margin] * 1e9}]
    if {$delay eq "max"} {
      set figure [expr {$data + $margin - $clock}]
    } else {
      set figure [expr {$clock + $margin - $data}]
    }
    if {$worst eq "-" || $figure > $worst} {
      set worst $figure
    }
  }
  return $worst
}

set rows [open $::env(CHECKED_FIGURES).new w]
puts $rows "scene $mode $corner [file normalize $::env(CHECKED_SPEF)]"
set ports 0
foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
  set object [get_ports $port]
  if {[sta::is_clock_src [sta::get_port_pin $object]]} {
    continue
  }
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    foreach delay {max min} check {setup hold} {
      foreach edge {rise fall} {
        # the value is formatted outside expr, which would turn it back into a number and print a
        # small one with an exponent
        set figure [requirement $object $edge $delay]
        if {$figure ne "-"} {
          set figure [format %.6f $figure]
        }
        puts $rows [format "%s input %s_%s %s" $port $check $edge $figure]
      }
    }
  } else {
    set pin [sta::get_port_pin $object]
    foreach delay {max min} {
      foreach edge {rise fall} {
        # an output that case analysis holds constant (scan_out in func) has no arrival
        set arrival [get_property $pin arrival_${delay}_$edge]
        set value -
        if {[string is double -strict $arrival] && abs($arrival) < 1e30} {
          set value [format %.6f $arrival]
        }
        puts $rows [format "%s %s arrival_%s_%s %s" $port $direction $delay $edge $value]
      }
    }
  }
  incr ports
}
close $rows
file rename -force $::env(CHECKED_FIGURES).new $::env(CHECKED_FIGURES)
puts "$label: $ports ports of [llength [get_cells *]] cells on [file tail $::env(CHECKED_SPEF)],\
  $unloaded unloaded drivers without parasitics"
