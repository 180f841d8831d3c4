foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

switch $::env(HANDOFF_STEP) {
  layout {
    # abstract and netlist
    # both are written ahead of the extraction, which drops the router's patches.
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
    write_verilog -remove_cells $::env(FILL_CELLS) $::env(HANDOFF_NETLIST)

    # nominal extraction
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(HANDOFF_SPEF)
  }
  timing -
  constraints {
    # one mode at one corner
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    foreach sdc $::env(HANDOFF_SDC) {
      read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    # with several corners loaded, the fast view would take the slow clock-to-output, so every
    # view is written in a session of its own.
    if {$::env(HANDOFF_STEP) eq "timing"} {
      write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) \
        $::env(HANDOFF_LIBERTY)
    } else {
      write_sdc $::env(HANDOFF_CONSTRAINTS)
    }
  }
  default {
    error "unknown hand-off step $::env(HANDOFF_STEP)"
  }
}
