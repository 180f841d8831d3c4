set design $::env(DESIGN_NAME)
set mode $::env(CHECKED_MODE)
set corner $::env(CHECKED_CORNER)
set label "hand-off view $mode $corner"

# the view comes from the router's own delay calculation and flat timing from this timer. on the
# signed-off layout they differ by at most 7 ps (the hold of an AXI input in shift at the slow
# corner), so figures within 20 ps agree, while a view of the wrong corner is 0.4 ns or more off.
set tolerance 0.020

proc fail {reason} {
  puts "FAIL $::label: $reason"
  exit 1
}

# worst setup and hold slack through each port for each edge at the port, and the late and
# early arrival of each edge at each output
set figure_names {setup_rise setup_fall hold_rise hold_fall late_rise late_fall early_rise early_fall}

proc port_figures {} {
  set figures {}
  set named {}
  foreach object [get_ports *] {
    lappend named [list [get_full_name $object] $object]
  }
  foreach entry [lsort -index 0 $named] {
    lassign $entry port object
    if {[sta::is_clock_src [sta::get_port_pin $object]]} {
      continue
    }
    set direction [get_property $object direction]
    set row [list $port $direction]
    foreach delay {max min} {
      foreach edge {rise fall} {
        set side [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
        set worst -
        foreach path [find_timing_paths $side $object -path_delay $delay -group_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "-" || $slack < $worst} {
            set worst $slack
          }
        }
        lappend row $worst
      }
    }
    if {$direction eq "output"} {
      set pin [sta::get_port_pin $object]
      foreach delay {max min} {
        foreach edge {rise fall} {
          # an output that case analysis holds constant (scan_out in func) has no arrival
          set arrival [get_property $pin arrival_${delay}_$edge]
          set timed [expr {[string is double -strict $arrival] && abs($arrival) < 1e30}]
          lappend row [expr {$timed ? $arrival : "-"}]
        }
      }
    }
    lappend figures $row
  }
  return $figures
}

# only the corner's own libraries
proc libraries_of_corner {} {
  set expected [lsort [lmap lib $::env(CHECKED_LIBS) { file normalize $lib }]]
  if {$::env(CHECKED_STEP) eq "view"} {
    set expected [list [file normalize $::env(CHECKED_VIEW)]]
  }
  set loaded [lsort [lmap lib [get_libs -quiet *] { file normalize [get_property $lib filename] }]]
  if {$loaded ne $expected} {
    fail "the session holds the libraries {$loaded}, not {$expected}"
  }
}

# the same constraints in both sessions
# port delays are read before the clocks are propagated, so they count from the clock ports as
# the view does.
proc constrain {} {
  foreach sdc $::env(CHECKED_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}

if {$::env(CHECKED_STEP) eq "layout"} {
  foreach lib $::env(CHECKED_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECKED_NETLIST)
  link_design $design
  read_spef $::env(CHECKED_SPEF)
  constrain
  libraries_of_corner
  set rows [open $::env(CHECKED_FIGURES) w]
  foreach row [port_figures] {
    puts $rows $row
  }
  close $rows
  puts "$label: flat timing of [llength [get_cells *]] cells written to $::env(CHECKED_FIGURES)"
  exit 0
}

# view
set view $::env(CHECKED_VIEW)
if {[catch {read_liberty $view} message]} {
  fail "$view does not read: $message"
}
set library $::env(CHECKED_LIBRARY)
if {![llength [get_libs -quiet $library]] || ![llength [get_lib_cells -quiet $library/$design]]} {
  fail "$view has no library $library with a cell $design"
}

# nominal conditions of the corner
proc nominal {file} {
  set stream [open $file]
  set text [read $stream 200000]
  close $stream
  set values {}
  foreach key {nom_voltage nom_temperature} {
    if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value]} {
      return {}
    }
    lappend values [expr {double($value)}]
  }
  return $values
}
set expected [nominal [lindex $::env(CHECKED_LIBS) 0]]
set found [nominal $view]
if {$found eq "" || $found ne $expected} {
  fail "nominal voltage and temperature are {$found}, those of the corner {$expected}"
}

# the view in a top of the same ports
set netlist [open $::env(CHECKED_NETLIST)]
set header [read $netlist 100000]
close $netlist
if {![regexp "module $design \\((\[^;\]*)\\);" $header -> ports]} {
  fail "no module $design in $::env(CHECKED_NETLIST)"
}
set ports [lmap port [split $ports ,] { string trim $port }]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $header]
set top [file rootname $::env(CHECKED_FIGURES)]_top.v
set stream [open $top w]
puts $stream "module view_top ([join $ports {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $design u_view ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $top
link_design view_top
if {[llength [get_pins u_view/*]] != [llength [get_ports *]]} {
  fail "the view has [llength [get_pins u_view/*]] pins and the netlist [llength [get_ports *]] ports"
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [get_pins -quiet u_view/$name]
  if {![llength $pin]} {
    fail "the view has no pin $name"
  }
  if {[get_property $pin direction] ne [get_property $port direction]} {
    fail "pin $name is [get_property $pin direction] in the view and [get_property $port direction] in the netlist"
  }
}
constrain
libraries_of_corner

# figures against flat timing
set stream [open $::env(CHECKED_FIGURES)]
set flat [split [string trim [read $stream]] \n]
close $stream
set figures [port_figures]
if {[llength $flat] == 0 || [llength $flat] != [llength $figures]} {
  fail "[llength $figures] ports in the view against [llength $flat] in flat timing"
}
set compared 0
set widest 0.0
set widest_at -
foreach expected $flat actual $figures {
  if {[lindex $expected 0] ne [lindex $actual 0]} {
    fail "ports differ at [lindex $expected 0] and [lindex $actual 0]"
  }
  if {[llength $expected] != [llength $actual]} {
    fail "[lindex $expected 0] has the figures {[lrange $expected 1 end]} in flat timing and {[lrange $actual 1 end]} in the view"
  }
  set names [lrange $figure_names 0 [llength $expected]-3]
  foreach what $names want [lrange $expected 2 end] got [lrange $actual 2 end] {
    if {$want eq "-" && $got eq "-"} {
      continue
    }
    if {$want eq "-" || $got eq "-"} {
      fail "[lindex $expected 0] [string map {_ " "} $what] is $want in flat timing and $got in the view"
    }
    set gap [expr {abs($want - $got)}]
    if {$gap > $widest} {
      set widest $gap
      set widest_at "[lindex $expected 0] [string map {_ " "} $what]"
    }
    if {$gap > $tolerance} {
      fail [format "%s %s is %.3f ns in flat timing and %.3f ns in the view" [lindex $expected 0] \
        [string map {_ " "} $what] $want $got]
    }
    incr compared
  }
}
if {$compared == 0} {
  fail "no figure to compare"
}
puts [format "PASS %s: %d figures of %d ports within %.3f ns of flat timing (widest gap %.4f ns, %s)" \
  $label $compared [llength $flat] $tolerance $widest $widest_at]
