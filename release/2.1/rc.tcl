# fitted wire values
source [file join [file dirname [file normalize [info script]]] wire_rc.tcl]

# via resistances of the kit
# they are read from the kit as installed and never copied, because the platform's own file
# gives every via a tenth of the kit's resistance.
if {![info exists ::env(PDK_ROOT)] || $::env(PDK_ROOT) eq ""} {
  error "rc.tcl: PDK_ROOT is not set, so the kit's technology LEF cannot be read"
}
set kit_tech_lef [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lef sg13g2_tech.lef]
if {[catch {open $kit_tech_lef} kit_stream]} {
  error "rc.tcl: cannot read the kit's technology LEF $kit_tech_lef"
}
set kit_lines [split [read $kit_stream] \n]
close $kit_stream

set kit_layer ""
set kit_cut 0
set kit_via_ohms [dict create]
foreach line $kit_lines {
  regsub {#.*$} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set kit_layer $name
    set kit_cut 0
  } elseif {$kit_layer ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $kit_layer} {
    set kit_layer ""
  } elseif {$kit_layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set kit_cut 1
  } elseif {$kit_layer ne "" && $kit_cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set kit_via_ohms $kit_layer $ohms
  }
}

# every cut layer of the database, in kohm as the Liberty files give
set kit_vias {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $kit_via_ohms $name]} {
    error "rc.tcl: the kit's technology LEF $kit_tech_lef gives no resistance of via layer $name"
  }
  set_layer_rc -via $name -resistance [expr {[dict get $kit_via_ohms $name] / 1000.0}]
  lappend kit_vias $name
}
if {[llength $kit_vias] == 0} {
  error "rc.tcl: the database holds no via layer"
}
