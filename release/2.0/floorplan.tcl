set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area of cells and macros
# flip-flops count at the area of their scan twins, which replace them before the floorplan is saved.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^sg13g2_(dfrbpq?_\d)$} [$master getName] {sg13g2_s\1} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# the outline is given, so the start utilization is a result here
lassign $::env(CORE_AREA) left bottom right top
set core_width [expr {$right - $left}]
set core_height [expr {$top - $bottom}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
