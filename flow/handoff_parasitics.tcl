proc fail {reason} {
  puts "FAIL hand-off parasitics: $reason"
  exit 1
}

# final layout, as DEF, or as the router's own database for a trial in the router
if {[info exists ::env(HANDOFF_ODB)] && $::env(HANDOFF_ODB) ne ""} {
  read_db $::env(HANDOFF_ODB)
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
}

# resistances of the kit's technology LEF
# every layer takes its resistance from the kit as installed, whatever the LEF that the layout is
# read with gives, because the flow's RC settings change those of its own database.
set stream [open $::env(KIT_TECH_LEF)]
set lines [split [read $stream] \n]
close $stream
set layer ""
set resistances [dict create]
foreach line $lines {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set resistances $layer $ohms
  }
}

set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type ne "CUT" && $type ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $resistances $name]} {
    fail "the kit's technology LEF gives no resistance of $type layer $name"
  }
  set ohms [dict get $resistances $name]
  puts [format "layer %-10s %-8s %8.4f ohm from the kit, %8.4f in the database" $name $type $ohms [$layer getResistance]]
  $layer setResistance $ohms
}

# nominal extraction by the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
