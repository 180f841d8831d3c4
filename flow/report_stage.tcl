source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# wires of the stage
switch $::env(REPORT_WIRES) {
  global_route {
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(REPORT_ODB)]_report.spef
    write_spef $spef
    read_spef $spef
  }
  default {
    estimate_parasitics -placement
  }
}

# worst path of each group
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_checks -path_delay min -corner slow -group_path_count 1 -format end
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3

# totals
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# clock arrival by domain
# arrivals are read at the clock pins of flip-flops and macros, slow corner late and fast corner
# early, derates included. a macro's pin counts for each clock that reaches it.
foreach clock [lmap object [all_clocks] { get_name $object }] {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock in [get_name [get_property $pin clocks]] &&
        ![string match sg13g2_dl* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  set early_min [tcl::mathfunc::min {*}$early]
  set early_max [tcl::mathfunc::max {*}$early]
  puts [format "clock %s: %d sinks, slow %.3f to %.3f ns (mean %.3f, skew %.3f), fast %.3f to %.3f ns (skew %.3f)" \
    $clock [llength $late] $late_min $late_max [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [expr {$late_max - $late_min}] $early_min $early_max [expr {$early_max - $early_min}]]
}
report_clock_latency -corner slow
report_clock_latency -corner fast

# hold cells
# hold repair adds buffers and delay cells whose names begin with hold.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set hold_area 0.0
set cell_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
puts [format "hold cells: %d, %.0f um2 of %.0f um2 of standard cells (%.2f%%)" \
  $hold_cells $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
report_design_area
