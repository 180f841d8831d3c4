read_db $::env(REPORT_ODB)
source $::env(RELEASE_DIR)/gate_groups.tcl
report_gates $::env(REPORT_STAGE)
