# extraction of the routed design by the kit's rules
# the design is written as DEF and extracted by openroad with the kit's rules and the via
# resistances of the kit's technology LEF, as sign-off extracts it, because the router's own
# extractor stays up to 0.025 ns from sign-off at the ports. each corner gets the nominal SPEF with
# its capacitance scaled as sign-off scales it.
proc extract {} {
  set folder $::env(RESULTS_DIR)/extraction
  file mkdir $folder
  write_def $folder/routed.def

  set ::env(HANDOFF_DEF) $folder/routed.def
  set ::env(HANDOFF_SPEF) $folder/nominal.spef
  set ::env(HANDOFF_ODB) ""
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(FLOW_DIR)/handoff_parasitics.tcl \
    > $folder/extraction.log 2>@1
  if {![file exists $folder/nominal.spef]} {
    utl::error FLW 970 "routed extraction: no SPEF, see $folder/extraction.log"
  }

  set stream [open $folder/nominal.spef]
  set nominal [read $stream]
  close $stream
  foreach {corner scale} $::env(ROUTED_CAP_SCALES) {
    if {[regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled] != 1} {
      utl::error FLW 971 "routed extraction: no unit line '*C_UNIT 1 PF' in $folder/nominal.spef"
    }
    set stream [open $folder/$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
    read_spef -corner $corner $folder/$corner.spef
  }
  puts "routed extraction: the kit's parasitics read at [dict keys $::env(ROUTED_CAP_SCALES)]"
}
