set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# pins of release 2.1
# every signal pin of its final DEF has one shape, placed unturned. supply pins are the straps of
# the power grid, which draws them again.
set file [open $::env(BOUNDARY_DEF)]
set text [read $file]
close $file
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
  utl::error FLW 960 "pins: no PINS section in $::env(BOUNDARY_DEF)"
}
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units] ||
    ![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> old_width old_height]} {
  utl::error FLW 961 "pins: no units or die area in $::env(BOUNDARY_DEF)"
}
set old_width [expr {$old_width / double($def_units)}]
set old_height [expr {$old_height / double($def_units)}]

set pins {}
foreach entry [split $section ";"] {
  if {![regexp {^\s*- (\S+) } $entry -> name] || [string match "*+ SPECIAL*" $entry]} {
    continue
  }
  set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
  if {[llength $shapes] != 6 ||
      ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient] || $orient ne "N"} {
    utl::error FLW 962 "pins: $name is not one unturned shape"
  }
  lassign $shapes -> layer x1 y1 x2 y2
  dict set pins [string map {\\ {}} $name] [list $layer \
    [expr {($x + ($x1 + $x2) / 2.0) / $def_units}] [expr {($y + ($y1 + $y2) / 2.0) / $def_units}] \
    [expr {($x2 - $x1) / double($def_units)}] [expr {($y2 - $y1) / double($def_units)}]]
}

# edge of each pin
# a pin stays on its edge at the same inset and keeps its place against the macros that it serves,
# moved along the edge by the edge's PIN_SHIFTS, onto the nearest track of its layer. the order
# along every edge is kept.
proc edge_of {x y width height} {
  if {$x < 5.0} { return west }
  if {$x > $width - 5.0} { return east }
  if {$y < 5.0} { return south }
  if {$y > $height - 5.0} { return north }
  return ""
}

proc nearest_track {grid axis along dbu} {
  set best ""
  set position [expr {round($along * $dbu)}]
  set count [$grid getNumGridPatterns$axis]
  for {set pattern 0} {$pattern < $count} {incr pattern} {
    lassign [$grid getGridPattern$axis $pattern] origin lines step
    set index [expr {max(0, min($lines - 1, round(double($position - $origin) / $step)))}]
    set track [expr {$origin + $index * $step}]
    if {$best eq "" || abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  if {$best eq ""} {
    utl::error FLW 963 "pins: no track grid in $axis on [[$grid getTechLayer] getName]"
  }
  return [expr {$best / double($dbu)}]
}

set wanted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    utl::error FLW 964 "pins: $name is not a pin of $::env(BOUNDARY_DEF)"
  }
  lassign [dict get $pins $name] layer x y width height
  set edge [edge_of $x $y $old_width $old_height]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  switch $edge {
    west { set y [nearest_track $grid Y [expr {$y + [dict get $::env(PIN_SHIFTS) west]}] $dbu] }
    east {
      set x [expr {$die_width - ($old_width - $x)}]
      set y [nearest_track $grid Y [expr {$y + [dict get $::env(PIN_SHIFTS) east]}] $dbu]
    }
    south { set x [nearest_track $grid X [expr {$x + [dict get $::env(PIN_SHIFTS) south]}] $dbu] }
    north {
      set y [expr {$die_height - ($old_height - $y)}]
      set x [nearest_track $grid X [expr {$x + [dict get $::env(PIN_SHIFTS) north]}] $dbu]
    }
    default { utl::error FLW 965 "pins: $name lies on no edge of $::env(BOUNDARY_DEF)" }
  }
  if {$x < 0 || $x > $die_width || $y < 0 || $y > $die_height} {
    utl::error FLW 959 "pins: $name moves off the $edge edge to ($x, $y)"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set wanted $name [list $layer $x $y $width $height $edge]
  dict unset pins $name
}
if {[dict size $pins]} {
  utl::error FLW 966 "pins: [dict size $pins] pins of $::env(BOUNDARY_DEF) are not ports, such as [lindex [dict keys $pins] 0]"
}

# read back
# two pins of one edge must not share a track, and every pin must be fixed where it was put.
set used {}
dict for {name pin} $wanted {
  lassign $pin layer x y width height edge
  set bpins [[$block findBTerm $name] getBPins]
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set expected [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  if {[llength $bpins] != 1 || [[$box getTechLayer] getName] ne $layer || $centre ne $expected} {
    utl::error FLW 967 "pins: $name is at $centre on [[$box getTechLayer] getName], not at $expected on $layer"
  }
  if {[[lindex $bpins 0] getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    utl::error FLW 968 "pins: $name is [[lindex $bpins 0] getPlacementStatus], not fixed"
  }
  set key "$edge $layer $centre"
  if {[dict exists $used $key]} {
    utl::error FLW 969 "pins: $name and [dict get $used $key] share a place on the $edge edge"
  }
  dict set used $key $name
}
puts [format "pins: %d pins placed and fixed along the edges of %.2f x %.2f um, in the order of %s, moved by %s" \
  [dict size $wanted] $die_width $die_height [file tail $::env(BOUNDARY_DEF)] $::env(PIN_SHIFTS)]
