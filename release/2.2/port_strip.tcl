# uplink pins beside the frame-buffer mouths
# link 0's data pins stand at the east end of the lower frame buffer's channel, whose mouth is a
# partial blockage up to the core's east edge. the placer then left the mouth empty and put link
# 0's output registers above it, and their wires down to the pins ran the global route of release
# 2.2's second layout 2 tracks over capacity at the mouth's upper edge. each mouth blockage that
# reaches the east edge therefore stops a strip short of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_right [[$block getCoreArea] xMax]
set strip [expr {round($::env(MACRO_PORT_STRIP) * $dbu)}]
set trimmed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] != $core_right || [$blockage getMaxDensity] == 0} {
    continue
  }
  set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {($core_right - $strip) / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set density [$blockage getMaxDensity]
  odb::dbBlockage_destroy $blockage
  create_blockage -region $region -max_density $density
  incr trimmed
}
if {$trimmed == 0} {
  utl::error FLW 980 "port strip: no partial blockage reaches the core's east edge"
}
puts [format "port strip: %d partial blockages stop %.1f um short of the core's east edge" $trimmed \
  $::env(MACRO_PORT_STRIP)]
