source [file dirname [info script]]/load_layout.tcl

set start_target 52.0
set start_margin 1.0

# cells, taps and macros over the core, without fill
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $design_area / $core_area}]

# figures that the flow printed
# the floorplan step prints the start, and report_design_area prints the area and a whole percent.
proc last_match {path pattern} {
  set found {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp $pattern $line -> first second]} {
      set found [list $first $second]
    }
  }
  close $file
  return $found
}

set failures {}
set start [last_match $::env(CHECKED_FLOORPLAN_LOG) {^floorplan: .* utilization ([0-9.]+)%()}]
set flow [last_match $::env(CHECKED_AREA_LOG) {^Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization}]
if {$start eq ""} {
  lappend failures "no start figure in $::env(CHECKED_FLOORPLAN_LOG)"
} else {
  set start [lindex $start 0]
  if {abs($start - $start_target) > $start_margin} {
    lappend failures "start $start% against $start_target%"
  }
}
if {$flow eq ""} {
  lappend failures "no design area in $::env(CHECKED_AREA_LOG)"
} else {
  lassign $flow flow_area flow_percent
  if {abs($design_area - $flow_area) > 0.001 * $flow_area} {
    lappend failures [format "design area %.0f um2 against the flow's %.0f um2" $design_area $flow_area]
  }
  if {abs($utilization - $flow_percent) > 0.5} {
    lappend failures [format "%.1f%% against the flow's %s%%" $utilization $flow_percent]
  }
}

set figure [format "%.1f%% (%.0f um2 over a core of %.0f um2), start %s%%, flow %s%%" \
  $utilization $design_area $core_area [expr {$start eq "" ? "unknown " : $start}] \
  [expr {$flow eq "" ? "unknown " : [lindex $flow 1]}]]
if {[llength $failures] > 0} {
  puts "FAIL utilization: $figure: [join $failures {, }]"
  exit 1
}
puts "PASS utilization: $figure"
