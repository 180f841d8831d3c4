source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_5_slew.spef
  read_spef $::env(RESULTS_DIR)/5_5_slew.spef
}

# a release can extract the routed design by a script of its own
if {[info exists ::env(ECO_EXTRACT_TCL)] && $::env(ECO_EXTRACT_TCL) ne ""} {
  source $::env(ECO_EXTRACT_TCL)
}

# slews on extracted wires
# the repairs on the routed design size their hold buffers on estimated wires. one buffer that
# fed two frame-buffer inputs 200 um apart came out at 0.56 ns against the limit of 0.60 ns once
# routed, and sign-off's heavier extraction put it over the limit. every pin within the slew
# margin of its limit on the extracted wires is repaired here, on those wires, and routed again.
extract
report_check_types -max_slew -max_capacitance
remove_fillers
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_slew_drc.rpt -verbose 1
extract

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_check_types -max_slew -max_capacitance
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
write_db $::env(RESULTS_DIR)/5_5_slew.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_slew.sdc
