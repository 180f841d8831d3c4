source $::env(RELEASE_21_DIR)/macros.tcl
source $::env(RELEASE_22_DIR)/lb_mouths.tcl
source $::env(RELEASE_22_DIR)/port_strip.tcl
