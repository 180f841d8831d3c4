source $::env(FLOW_DIR)/macro_antennas.tcl
