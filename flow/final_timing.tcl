proc fail {reason} {
  puts "FAIL final timing: $reason"
  exit 1
}

foreach name {FINAL_SDC FINAL_TSV FINAL_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# libraries of the corner
# a session times one corner, because with several corners loaded OpenSTA takes the worst
# figure of any of them into some results. only the old flow's own report, timed again on the
# router's extraction, keeps the flow's corners together, as its stages did.
set timing_corner [expr {[info exists ::env(FINAL_CORNER)] ? $::env(FINAL_CORNER) : ""}]
if {[info exists ::env(FINAL_LIBS)] && $::env(FINAL_LIBS) ne ""} {
  foreach lib $::env(FINAL_LIBS) {
    read_liberty $lib
  }
  set corner_option {}
} else {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  if {$timing_corner ni $::env(CORNERS)} {
    fail "corner '$timing_corner' is not one of the flow's corners $::env(CORNERS)"
  }
  set corner_option [list -corner $timing_corner]
}

# layout
if {[info exists ::env(FINAL_ODB)] && $::env(FINAL_ODB) ne ""} {
  read_db $::env(FINAL_ODB)
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(FINAL_DEF)
}

# parasitics and constraints
# the kit's SPEF is read ahead of the constraints, as sign-off reads it. read after them, the
# input port nets timed up to 0.021 ns apart from sign-off (rx_data[2] at fast). the router's
# extraction follows the constraints, as in the flow's last report of release 2.0, whose hold
# figures the router gives only in that order.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FINAL_SDC)
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(FINAL_SPEF)] && $::env(FINAL_SPEF) ne ""} {
  if {![file exists $::env(FINAL_SPEF)]} {
    fail "no SPEF $::env(FINAL_SPEF)"
  }
  read_spef $::env(FINAL_SPEF)
  read_constraints
} else {
  read_constraints
  if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(FINAL_TSV)].spef
  write_spef $spef
  read_spef $spef
}

# drivers without parasitics
# open outputs (spare cells, unused SRAM ports) have no wire to extract. a driver with loads and
# no parasitics means the SPEF does not fit the layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set open_drivers 0
set bare_drivers {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  # a port's net is found by its name, since get_nets takes no port
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unread line of the annotation report: $line"
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter direction==input]] +
      [llength [get_ports -quiet -of_objects $net -filter direction==output]]}]
  }
  if {$loads > 0} {
    lappend bare_drivers $name
  } else {
    incr open_drivers
  }
}
if {[llength $bare_drivers]} {
  fail "[llength $bare_drivers] drivers with loads have no parasitics, first [lindex $bare_drivers 0]"
}

# endpoint rows
# one row per endpoint and path group, the worst path of each, as sign-off lists them
set stream [open $::env(FINAL_TSV).new w]
foreach kind {max min} {
  set ends [find_timing_paths -path_delay $kind {*}$corner_option -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    fail "no $kind paths"
  }
  set worst($kind) {}
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set name [get_full_name $endpoint]
    set slack [expr {[$end slack] * 1e9}]
    puts $stream [join [list slack $kind [$end check_role] [$endpoint is_top_level_port] \
      [format %.6f $slack] $name [get_full_name [get_property $end startpoint]]] \t]
    if {![dict exists $worst($kind) $name] || $slack < [dict get $worst($kind) $name]} {
      dict set worst($kind) $name $slack
    }
  }
  puts "$kind: [llength $ends] endpoint rows"
}

# clock arrival at every register and macro clock pin
# the arrival is midway between early and late, so the derates add nothing to it. a sink behind
# an inversion takes its earlier falling arrival, as the clock script does.
set sinks 0
foreach clock [all_clocks] {
  set name [get_property $clock name]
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
    puts $stream [join [list sink $name [get_full_name $pin] [format %.6f [expr {($early + $late) / 2.0}]] \
      [format %.6f $late] [format %.6f $early]] \t]
    incr sinks
  }
}
close $stream
if {$sinks == 0} {
  fail "no clock pins of registers"
}
file rename -force $::env(FINAL_TSV).new $::env(FINAL_TSV)
puts "$sinks clock pins, $open_drivers open drivers without parasitics"

# worst paths
# worst slack and total negative slack come from the endpoint rows, because the router's
# report_worst_slack takes no corner.
set report [open $::env(FINAL_REPORT) w]
foreach kind {max min} {
  set names [lsort -real -stride 2 -index 1 $worst($kind)]
  set negative [tcl::mathop::+ 0.0 {*}[lmap {name slack} $names { expr {min($slack, 0.0)} }]]
  puts $report [format "worst slack %s %.3f at %s" $kind [lindex $names 1] [lindex $names 0]]
  puts $report [format "tns %s %.3f over %d endpoints" $kind $negative [expr {[llength $names] / 2}]]
}
close $report
report_checks -path_delay max {*}$corner_option -group_path_count 1 -format end >> $::env(FINAL_REPORT)
report_checks -path_delay max {*}$corner_option -fields {slew cap fanout} -digits 3 >> $::env(FINAL_REPORT)
report_checks -path_delay min {*}$corner_option -group_path_count 1 -format end >> $::env(FINAL_REPORT)
report_checks -path_delay min {*}$corner_option -fields {slew cap fanout} -digits 3 >> $::env(FINAL_REPORT)
