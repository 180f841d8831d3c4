source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# unconstrained endpoints
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> count]} {
  lappend failures "$count unconstrained endpoints"
  puts $report
}

# constraints that match nothing
# both modes' files are read again with the object queries watched. nothing of this session
# is written back, so the second reading does no harm.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::watched_$query
  proc ::$query {args} [format {
    set flags {}
    set patterns {}
    set words $args
    while {[llength $words]} {
      set words [lassign $words word]
      if {$word in {-filter -of_objects}} {
        set words [lassign $words value]
        lappend flags $word $value
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $flags} {
      foreach pattern $patterns {
        if {![llength [::watched_%1$s -quiet {*}$flags $pattern]]} {
          lappend ::unmatched [list %1$s $pattern]
        }
      }
    }
    return [::watched_%1$s {*}$args]
  } $query]
}
foreach mode {kiruna_drs.sdc kiruna_drs_shift.sdc} {
  source [file join [file dirname $::env(CONSTRAINTS_SDC)] $mode]
}
foreach query $::unmatched {
  lappend failures "[lindex $query 0] [lindex $query 1] matches nothing"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [[$inst getBBox] getBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0 &&
        [$box overlaps [[$other getBBox] getBox]]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net}]} {
    lappend failures "the $net grid falls apart"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  utl::error FLW 910 "global placement check: [llength $failures] failures"
}
puts "global placement check: passed"
