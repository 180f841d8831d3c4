source [file dirname [info script]]/load_timing.tcl

# a spare flip-flop may stand up to the spare radius from a pin of the net, and its clock may pass
# one spare sg13g2_buf_4 whose flip-flop stands within the cluster. the wire values are per um in
# the libraries' units (pF, kOhm) and are taken high (0.25 fF/um against the 0.14 fF/um of 0.1 pF
# on 700 um), so that the extra wire errs late.
set radius [expr {[info exists ::env(SPARE_RADIUS)] ? $::env(SPARE_RADIUS) : 150.0}]
set cluster_wire [expr {[info exists ::env(USABLE_CLUSTER_WIRE)] ? $::env(USABLE_CLUSTER_WIRE) : 80.0}]
set wire_cap [expr {[info exists ::env(USABLE_WIRE_CAP)] ? $::env(USABLE_WIRE_CAP) : 0.00025}]
set wire_res [expr {[info exists ::env(USABLE_WIRE_RES)] ? $::env(USABLE_WIRE_RES) : 0.0005}]
set tap_prefix [expr {[info exists ::env(CLOCK_TAP_PREFIX)] ? $::env(CLOCK_TAP_PREFIX) : "clock_tap_"}]
set spare_flop sg13g2_sdfrbpq_1
set spare_buffer sg13g2_buf_4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc clean_name {object} {
  string map {\\ {}} [$object getName]
}

proc place_of {inst} {
  set box [$inst getBBox]
  format "%.1f,%.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# buffer delay from the corner's Liberty tables
# the timer gives no arc delay for a cell that is not in the design, so the rise table of the
# spare buffer is read from the corner's cell library and interpolated in slew and load.
set buffer_table {}
foreach lib $::env(CHECKED_LIBS) {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "cell ($spare_buffer)" $text]
  if {$start < 0} {
    set start [string first "cell (\"$spare_buffer\")" $text]
  }
  if {$start < 0} {
    continue
  }
  set end [string first "cell (" $text [expr {$start + 10}]]
  set cell [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {[regexp {cell_rise\s*\([^)]*\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\((.*?)\);} \
      $cell - slews loads values]} {
    set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row {"}] , }]
    set buffer_table [list [split $slews ,] [split $loads ,] $rows]
  }
  foreach {name pin} [list $spare_buffer A $spare_flop CLK] {
    set lib_pin [get_lib_pins -quiet */$name/$pin]
    if {$lib_pin ne ""} {
      set pin_cap($name) [get_property [lindex $lib_pin 0] capacitance]
    }
  }
  break
}
if {$buffer_table eq "" || ![info exists pin_cap($spare_buffer)] || ![info exists pin_cap($spare_flop)]} {
  puts "FAIL usable clocks: no rise table of $spare_buffer or no clock pin of $spare_flop in $::env(CHECKED_LIBS)"
  exit 1
}

proc bracket {axis value} {
  set last [expr {[llength $axis] - 2}]
  for {set index 0} {$index < $last && $value > [lindex $axis [expr {$index + 1}]]} {incr index} {}
  set low [lindex $axis $index]
  set high [lindex $axis [expr {$index + 1}]]
  list $index [expr {($value - $low) / double($high - $low)}]
}

proc buffer_delay {slew load} {
  lassign $::buffer_table slews loads rows
  lassign [bracket $slews $slew] i u
  lassign [bracket $loads $load] j v
  set a [lindex $rows $i $j]
  set b [lindex $rows $i [expr {$j + 1}]]
  set c [lindex $rows [expr {$i + 1}] $j]
  set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
  expr {(1 - $u) * (1 - $v) * $a + (1 - $u) * $v * $b + $u * (1 - $v) * $c + $u * $v * $d}
}

# timer figures of a pin
# an arrival is taken midway between early and late, as the clock-tree script takes it, so that
# the window and the estimates below stand on the same footing
set instances {}
foreach inst [$block getInsts] {
  dict set instances [clean_name $inst] $inst
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc timer_pin {iterm} {
  get_pins -quiet "[clean_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc pin_figure {pin property} {
  set value [get_property $pin $property]
  expr {[string is double -strict $value] ? $value : ""}
}

proc middle {pin} {
  set early [pin_figure $pin arrival_min_rise]
  set late [pin_figure $pin arrival_max_rise]
  set early_fall [pin_figure $pin arrival_min_fall]
  set late_fall [pin_figure $pin arrival_max_fall]
  if {$early_fall ne "" && $late_fall ne "" && $late ne "" && $late_fall < $late} {
    set early $early_fall
    set late $late_fall
  }
  if {$early eq "" || $late eq ""} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# trees
# each domain's tree is walked from the output of its root mux through buffers, inverters and
# clock gates. a net below a gate is gated. antenna diodes are left out.
set nets {}
set taps {}
set domain_of_pin {}
foreach domain {clk_core clk_rx clk_tx clk_cfg} {
  set name "u_clock_mux_[string range $domain 4 end]/u_mux"
  set mux [expr {[dict exists $instances $name] ? [dict get $instances $name] : "NULL"}]
  if {$mux eq "NULL" || [[$mux findITerm X] getNet] eq "NULL"} {
    puts "FAIL usable clocks: no root mux for $domain"
    exit 1
  }
  set queue [list [list [[$mux findITerm X] getNet] 0 "" [$mux findITerm X]]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level gate driver
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master]} {
        continue
      }
      lappend loads $iterm
      dict set domain_of_pin "[clean_name $inst]/[[$iterm getMTerm] getName]" $domain
      if {[string match ${tap_prefix}* [clean_name $inst]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend taps [list $iterm $domain $net $gate]
      }
      set through ""
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set through [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
        set below $gate
      } elseif {[string match sg13g2_slgcp* $master]} {
        set through [$inst findITerm GCLK]
        set below [expr {$gate eq "" ? [clean_name $inst] : $gate}]
      }
      if {$through ne "" && $through ne "NULL" && [$through getNet] ne "NULL"} {
        lappend queue [list [$through getNet] [expr {$level + 1}] $below $through]
      }
    }
    lappend nets [list $net $domain $level $gate $driver $loads]
  }
}

# window of each domain
# every register and macro clock pin that the tree reaches, as the clock-tree script counts them
set windows {}
set register_pins {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lsearch -exact [lmap other [get_property $pin clocks] {get_property $other name}] $name] < 0} {
      continue
    }
    set full [get_full_name $pin]
    if {![dict exists $domain_of_pin $full]} {
      continue
    }
    set domain [dict get $domain_of_pin $full]
    set arrival [middle $pin]
    if {$arrival eq ""} {
      puts "$mode $corner: no arrival at $full"
      incr failures
      continue
    }
    if {![dict exists $windows $domain]} {
      dict set windows $domain [list $arrival $arrival]
    }
    lassign [dict get $windows $domain] earliest latest
    dict set windows $domain [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
    dict set register_pins $full 1
  }
}
foreach domain {clk_core clk_rx clk_tx clk_cfg} {
  if {![dict exists $windows $domain]} {
    puts "FAIL usable clocks: $mode $corner: no register clock pin with an arrival on the tree of $domain"
    exit 1
  }
}

# estimates
# direct: the spare flip-flop's clock pin lands between the earliest sink of the net and the
# latest sink delayed by the extra wire and its load on the driver. through a buffer: the same at
# the buffer's input, plus the buffer's delay at the sinks' slews, from the lightest load (the
# flip-flop's pin alone) to the heaviest (the pin and the cluster wire), with the derates of the
# constraints on that delay. direct and buffered hold for a wire of the full radius.
# the latest arrivals are also given at no extra wire, with a delay per um of wire. the wire's own
# delay grows with the square of its length, so the rate is the chord to the full radius, which
# is late for every shorter wire; the spare script applies each cluster's own wire.
set rows [open $::env(CHECKED_ROWS) a]
if {[tell $rows] == 0} {
  puts $rows [join {mode corner net domain level kind gated gate sinks registers driver driver_cell driver_at
    driver_arrival sink_earliest sink_latest window_earliest window_latest direct_earliest direct_latest direct
    direct_spread buffered_earliest buffered_latest buffered buffered_spread direct_latest_zero
    buffered_latest_zero latest_per_um tap sink_places} \t]
}
set counts {}
foreach entry $nets {
  lassign $entry net domain level gate driver loads
  set driver_pin [timer_pin $driver]
  set driver_inst [$driver getInst]
  set driver_arrival [expr {$driver_pin eq "" ? "" : [middle $driver_pin]}]
  set arrivals {}
  set slews {}
  set registers 0
  set places {}
  foreach iterm $loads {
    set pin [timer_pin $iterm]
    set full "[clean_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    if {[dict exists $register_pins $full]} {
      incr registers
    }
    lappend places [place_of [$iterm getInst]]
    set arrival [expr {$pin eq "" ? "" : [middle $pin]}]
    if {$arrival eq ""} {
      continue
    }
    lappend arrivals $arrival
    set slew [pin_figure $pin slew_max_rise]
    if {$slew ne ""} {
      lappend slews $slew
    }
  }
  if {$driver_arrival eq "" || [llength $arrivals] != [llength $loads] || [llength $slews] != [llength $loads]} {
    puts "$mode $corner: no arrival or slew at some pins of [clean_name $net]"
    incr failures
    continue
  }
  lassign [dict get $windows $domain] earliest latest
  set sink_earliest [tcl::mathfunc::min {*}$arrivals]
  set sink_latest [tcl::mathfunc::max {*}$arrivals]

  set resistance ""
  set lib_pin [get_lib_pins -quiet "*/[get_property [get_cells -of_objects $driver_pin] ref_name]/[get_property $driver_pin lib_pin_name]"]
  if {$lib_pin ne ""} {
    set resistance [get_property [lindex $lib_pin 0] drive_resistance]
  }
  if {![string is double -strict $resistance] || $resistance <= 0} {
    puts "$mode $corner: no drive resistance at [get_full_name $driver_pin]"
    incr failures
    continue
  }
  set wire_delay [expr {$wire_res * $radius * ($wire_cap * $radius / 2.0)}]
  set per_um [expr {1.05 * ($resistance * $wire_cap * $radius + $wire_delay) / $radius}]
  set direct_load [expr {$wire_cap * $radius + $pin_cap($spare_flop)}]
  set direct_earliest $sink_earliest
  set direct_latest [expr {$sink_latest + 1.05 * ($resistance * $direct_load + $wire_delay)}]
  set direct_zero [expr {$sink_latest + 1.05 * $resistance * $pin_cap($spare_flop)}]
  set buffer_load [expr {$wire_cap * $radius + $pin_cap($spare_buffer)}]
  set input_latest [expr {$sink_latest + 1.05 * ($resistance * $buffer_load + $wire_delay)}]
  set input_zero [expr {$sink_latest + 1.05 * $resistance * $pin_cap($spare_buffer)}]
  set fastest [tcl::mathfunc::min {*}$slews]
  set slowest [expr {[tcl::mathfunc::max {*}$slews] * 1.1}]
  set buffered_earliest [expr {$sink_earliest + 0.95 * [buffer_delay $fastest $pin_cap($spare_flop)]}]
  set buffer_late [expr {1.05 * [buffer_delay $slowest [expr {$pin_cap($spare_flop) + $wire_cap * $cluster_wire}]]}]
  set buffered_latest [expr {$input_latest + $buffer_late}]
  set buffered_zero [expr {$input_zero + $buffer_late}]
  set direct [expr {$direct_earliest >= $earliest && $direct_latest <= $latest ? "yes" : "no"}]
  set buffered [expr {$buffered_earliest >= $earliest && $buffered_latest <= $latest ? "yes" : "no"}]
  set near [expr {($direct_earliest >= $earliest && $direct_zero <= $latest) ||
                  ($buffered_earliest >= $earliest && $buffered_zero <= $latest)}]
  set direct_spread [expr {max($latest, $direct_latest) - min($earliest, $direct_earliest)}]
  set buffered_spread [expr {max($latest, $buffered_latest) - min($earliest, $buffered_earliest)}]
  set kind [expr {$registers ? "leaf" : "trunk"}]
  set verdict [expr {$direct eq "yes" || $buffered eq "yes" ? "usable" : $near ? "usable near its pins" : "unusable"}]
  dict incr counts "$domain $kind [expr {$gate eq "" ? "ungated" : "gated"}] $verdict"
  puts $rows [join [list $mode $corner [clean_name $net] $domain $level $kind [expr {$gate eq "" ? "no" : "yes"}] \
    [expr {$gate eq "" ? "-" : $gate}] [llength $loads] $registers [clean_name $driver_inst] \
    [[$driver_inst getMaster] getName] [place_of $driver_inst] [format %.4f $driver_arrival] \
    [format %.4f $sink_earliest] [format %.4f $sink_latest] [format %.4f $earliest] [format %.4f $latest] \
    [format %.4f $direct_earliest] [format %.4f $direct_latest] $direct [format %.4f $direct_spread] \
    [format %.4f $buffered_earliest] [format %.4f $buffered_latest] $buffered [format %.4f $buffered_spread] \
    [format %.4f $direct_zero] [format %.4f $buffered_zero] [format %.6f $per_um] - [join $places " "]] \t]
}

set load_counts {}
foreach entry $nets {
  dict set load_counts [[lindex $entry 0] getName] [llength [lindex $entry 5]]
}

# clock taps
# a tap is a flip-flop on a leaf of its domain that the tree builder balanced, so a fix can take
# the tap itself. its own arrival is measured, with no extra wire and no buffer.
foreach entry $taps {
  lassign $entry iterm domain net gate
  set inst [$iterm getInst]
  set pin [timer_pin $iterm]
  set arrival [expr {$pin eq "" ? "" : [middle $pin]}]
  if {$arrival eq ""} {
    puts "$mode $corner: no arrival at the clock tap [clean_name $inst]"
    incr failures
    continue
  }
  lassign [dict get $windows $domain] earliest latest
  set fits [expr {$gate eq "" && $arrival >= $earliest && $arrival <= $latest ? "yes" : "no"}]
  set driver [driver_of_net $net]
  set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  dict incr counts "$domain tap [expr {$gate eq "" ? "ungated" : "gated"}] [expr {$fits eq "yes" ? "usable" : "unusable"}]"
  set value [format %.4f $arrival]
  puts $rows [join [list $mode $corner [clean_name $net] $domain - tap [expr {$gate eq "" ? "no" : "yes"}] \
    [expr {$gate eq "" ? "-" : $gate}] [dict get $load_counts [$net getName]] 1 \
    [expr {$driver_inst eq "" ? "-" : [clean_name $driver_inst]}] \
    [expr {$driver_inst eq "" ? "-" : [[$driver_inst getMaster] getName]}] \
    [expr {$driver_inst eq "" ? "-" : [place_of $driver_inst]}] - $value $value \
    [format %.4f $earliest] [format %.4f $latest] $value $value $fits 0.0000 $value $value no 0.0000 \
    $value $value 0.000000 [clean_name $inst] [place_of $inst]] \t]
}
if {![llength $taps]} {
  puts "$mode $corner: no clock taps named ${tap_prefix}*"
}
close $rows

dict for {domain window} $windows {
  lassign $window earliest latest
  puts [format "%s %s %s: window %.3f to %.3f ns, spread %.3f ns" $mode $corner $domain $earliest $latest \
    [expr {$latest - $earliest}]]
}
foreach key [lsort [dict keys $counts]] {
  puts "$mode $corner $key: [dict get $counts $key] nets"
}
if {$failures} {
  puts "FAIL usable clocks: $mode $corner: $failures pins or nets without timer figures"
  exit 1
}
