source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# trial route of the placed design, clock nets as plain nets
global_route -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -allow_congestion -verbose
