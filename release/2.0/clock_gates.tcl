source $::env(RELEASE_DIR)/gate_groups.tcl
report_gates "after global placement"

# gates to their groups
# the placer keeps each gate beside the logic of its enable, up to 480 um from its registers, and
# the tree below a gate starts wherever the gate stands. each gate goes to the centre of its
# register group, on the row and site grid, and the detailed placement that follows makes it
# legal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach group [gate_groups] {
  lassign $group name gate sinks centre
  lassign $centre x y
  set master [$gate getMaster]
  set left [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
  set bottom [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  set left [expr {[$core xMin] + round(double($left - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {[$core yMin] + round(double($bottom - [$core yMin]) / $row_height) * $row_height}]
  $gate setLocation $left $bottom
}
report_gates "moved to their groups, before legalization"
