foreach name {GEOMETRY_LIBS GEOMETRY_ODB GEOMETRY_SDC GEOMETRY_MODE GEOMETRY_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "estimate_geometry.tcl: $name is not set"
  }
}
set mode $::env(GEOMETRY_MODE)
if {$mode ni {global_routing placement}} {
  error "estimate_geometry.tcl: GEOMETRY_MODE is $mode, not global_routing or placement"
}
set out $::env(GEOMETRY_OUT)
file mkdir $out

foreach lib $::env(GEOMETRY_LIBS) {
  read_liberty $lib
}
read_db $::env(GEOMETRY_ODB)
read_sdc $::env(GEOMETRY_SDC)

set routing {}
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  switch [$layer getType] {
    ROUTING { lappend routing [$layer getName] }
    CUT { lappend cuts [$layer getName] }
  }
}

# unit values
# 1e-3 kohm and pF per um read back as 1 ohm and 1 fF per um of wire, and 1e-3 kohm
# per via as 1 ohm per via, so every SPEF holds the estimator's own lengths and counts.
set unit 1e-3

proc clear_values {routing cuts} {
  foreach name $routing {
    set_layer_rc -layer $name -resistance 0 -capacitance 0
  }
  foreach name $cuts {
    set_layer_rc -via $name -resistance 0
  }
}

set manifest [open $out/manifest.txt w]
puts $manifest "mode $mode"
puts $manifest "odb $::env(GEOMETRY_ODB)"
puts $manifest "sdc $::env(GEOMETRY_SDC)"

if {$mode eq "global_routing"} {
  clear_values $routing $cuts
  estimate_parasitics -global_routing -spef_file $out/zero.spef
  puts $manifest "zero zero.spef"
  foreach name $routing {
    clear_values $routing $cuts
    set_layer_rc -layer $name -resistance $unit -capacitance $unit
    estimate_parasitics -global_routing -spef_file $out/layer_$name.spef
    puts $manifest "layer $name layer_$name.spef"
  }
  foreach name $cuts {
    clear_values $routing $cuts
    set_layer_rc -via $name -resistance $unit
    estimate_parasitics -global_routing -spef_file $out/via_$name.spef
    puts $manifest "via $name via_$name.spef"
  }
} else {
  # placement skips a run whose signal capacitance is 0, so every run keeps the
  # unit signal value and the other runs are read as differences from the first
  proc unit_wires {signal clock} {
    set_wire_rc -signal -resistance $signal -capacitance $signal
    set_wire_rc -clock -resistance $clock -capacitance $clock
  }

  clear_values $routing $cuts
  unit_wires $unit $unit
  estimate_parasitics -placement -spef_file $out/length.spef
  puts $manifest "length length.spef"

  clear_values $routing $cuts
  unit_wires $unit [expr {2 * $unit}]
  estimate_parasitics -placement -spef_file $out/clock.spef
  puts $manifest "clock clock.spef"

  # clock trunks take the layer values, but only once every layer has one
  clear_values $routing $cuts
  unit_wires $unit $unit
  foreach name $routing {
    set_layer_rc -layer $name -resistance [expr {5 * $unit}] -capacitance [expr {5 * $unit}]
  }
  estimate_parasitics -placement -spef_file $out/layers.spef
  puts $manifest "layers layers.spef"

  foreach name $cuts {
    clear_values $routing $cuts
    unit_wires $unit $unit
    set_layer_rc -via $name -resistance $unit
    estimate_parasitics -placement -spef_file $out/via_$name.spef
    puts $manifest "via $name via_$name.spef"
  }
}
close $manifest
exit
