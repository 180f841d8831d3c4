source [file dirname [info script]]/load_layout.tcl

set limit 8.0

# standard-cell area
# hold buffers are the cells that the hold repair named hold<N>, and delay cells are every
# sg13g2_dlygate, wherever it came from. fill cells are left out of the standard-cell area, and
# so are spare and tie cells that no fix has used (every input on a tie net of their cluster),
# since the share is that of the design's own cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set delay_cells 0
set unused_spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" ||
          ![regexp {^spare_c[0-9]+_low_} [[$iterm getNet] getName]])} {
        set tied 0
      }
    }
    if {$tied} {
      incr unused_spares
      continue
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set hold [regexp {^hold[0-9]+$} [$inst getName]]
  set delay [string match sg13g2_dlygate* [$master getName]]
  if {$hold || $delay} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells [expr {$hold && !$delay}]
    incr delay_cells $delay
  }
}

if {$cell_area == 0.0} {
  puts "FAIL hold share: no standard cell in $::env(CHECKED_DEF)"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%.2f%% of %.0f um2 (%.0f um2 in %d hold buffers and %d delay cells)" \
  $share $cell_area $hold_area $hold_cells $delay_cells]
if {$unused_spares} {
  append figure ", $unused_spares unused spare and tie cells left out"
}
if {$share >= $limit} {
  puts "FAIL hold share: $figure, against under $limit%"
  exit 1
}
puts "PASS hold share: $figure, against under $limit%"
