set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pins of the boundary layout
# every signal pin of release 1.2's final DEF has one shape, placed unturned. supply pins are
# the straps of the power grid, which draws them again.
set file [open $::env(BOUNDARY_DEF)]
set text [read $file]
close $file
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  utl::error FLW 950 "boundary pins: no PINS section in $::env(BOUNDARY_DEF)"
}
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units

set pins {}
set wanted {}
foreach entry [split $section ";"] {
  if {![regexp {^\s*- (\S+) } $entry -> name] || [string match "*+ SPECIAL*" $entry]} {
    continue
  }
  set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
  if {[llength $shapes] != 6 ||
      ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient] || $orient ne "N"} {
    utl::error FLW 951 "boundary pins: $name is not one unturned shape"
  }
  lassign $shapes -> layer x1 y1 x2 y2
  dict set pins [string map {\\ {}} $name] [list $layer \
    [expr {($x + ($x1 + $x2) / 2.0) / $def_units}] [expr {($y + ($y1 + $y2) / 2.0) / $def_units}] \
    [expr {($x2 - $x1) / double($def_units)}] [expr {($y2 - $y1) / double($def_units)}]]
}

# each pin goes exactly where it was, and is fixed, so the pin placer leaves it
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    utl::error FLW 952 "boundary pins: $name is not a pin of $::env(BOUNDARY_DEF)"
  }
  lassign [dict get $pins $name] layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set wanted $name [dict get $pins $name]
  dict unset pins $name
}
if {[dict size $pins]} {
  utl::error FLW 953 "boundary pins: [dict size $pins] pins of $::env(BOUNDARY_DEF) are not ports, such as [lindex [dict keys $pins] 0]"
}

# read back
# a pin under the layer's least area is made longer, so every shape is compared with the DEF's.
dict for {name pin} $wanted {
  lassign $pin layer x y width height
  set bpins [[$block findBTerm $name] getBPins]
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set expected [list $layer [expr {round(($x - $width / 2) * $dbu)}] [expr {round(($y - $height / 2) * $dbu)}] \
    [expr {round(($x + $width / 2) * $dbu)}] [expr {round(($y + $height / 2) * $dbu)}]]
  if {[llength $bpins] != 1 || [llength $boxes] != 1 || $found ne $expected} {
    utl::error FLW 954 "boundary pins: $name is $found, not $expected"
  }
  if {[[lindex $bpins 0] getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    utl::error FLW 955 "boundary pins: $name is [[lindex $bpins 0] getPlacementStatus], not fixed"
  }
}
puts "boundary pins: [dict size $wanted] pins placed and fixed as in [file tail $::env(BOUNDARY_DEF)]"
