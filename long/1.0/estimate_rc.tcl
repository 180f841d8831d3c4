# wire values of release 2.1, then the kit's extraction rules in their place
# the global route's own estimates are written one corner a session from the kit's rules, with the
# capacitance of each corner scaled as sign-off scales the nominal extraction. the repairs of the
# stage keep the fitted values, because one model of the rules serves every corner of a session.
source [file join $::env(RELEASE_21_DIR) rc.tcl]
source [file join $::env(PROJECT_DIR) tools estimate_rules.tcl]

set scales $::env(ROUTED_CAP_SCALES)
if {[llength $scales] % 2} {
  error "estimate_rc.tcl: ROUTED_CAP_SCALES is not a list of corners and scales: $scales"
}
if {[dict exists $scales $::env(GRT_CORNER)]} {
  set scale [dict get $scales $::env(GRT_CORNER)]
} elseif {$::env(GRT_CORNER) eq "typ"} {
  set scale 1
} else {
  error "estimate_rc.tcl: ROUTED_CAP_SCALES gives no capacitance scale of corner $::env(GRT_CORNER)"
}
read_estimate_rules $::env(KIT_RCX_RULES) $scale [file rootname $::env(GRT_SPEF)].rules
