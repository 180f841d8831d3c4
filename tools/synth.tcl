set_thread_count $::env(NUM_CORES)

# libraries, slow corner first so that it sets the units, macros last
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# scan twins are put in after the floorplan, so synthesis maps to plain flip-flops only.
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_sdf* sg13g2_dl*]

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# sources
read_rtl -top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# the only clock gates are the sg13g2_slgcp_1 cells of the RTL, whose test enable is on scan_en.
# an inferred gate would have that pin tied off and stop its registers in shift mode.
set_clock_gating -off
set_dont_touch [get_cells -hierarchical */u_gate]

set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

synthesize -effort high -stages $::env(RESULTS_DIR)/1_2_stages

report_results > $::env(REPORTS_DIR)/synth_results.txt
report_cell_usage > $::env(REPORTS_DIR)/synth_stat.txt
report_estimate > $::env(REPORTS_DIR)/synth_estimate.txt
report_checks -path_count 20 > $::env(REPORTS_DIR)/synth_checks.txt
write_netlist $::env(RESULTS_DIR)/1_2_yosys.v
