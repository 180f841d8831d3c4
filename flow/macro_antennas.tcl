set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# diodes at the macros
# the SRAM views carry no antenna values, so the router's check cannot see the gates behind
# their inputs or the drivers behind their outputs. a diode stands beside every macro input and
# beside every gate that a macro output drives, on nets that are not tied off.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc add_diode {block diode net location} {
  set inst [odb::dbInst_create $block $diode "macro_antenna_[incr ::macro_antennas]"]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

set ::macro_antennas 0
set diodes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tied $net]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend diodes [add_diode $block $diode $net [list $x $y]]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
          lappend diodes [add_diode $block $diode $net [$gate getLocation]]
        }
      }
    }
  }
}
puts "macro antennas: [llength $diodes] diodes"

foreach inst $diodes {
  set_dont_touch [get_cells [$inst getName]]
}
global_connect
detailed_placement
check_placement
