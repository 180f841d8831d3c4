# the blocks of rows kept free for the spare clusters are removed before the spare stage, which
# bars every blockage of the database. so are the regions that keep the port registers beside their
# pins: the stage's legalizer keeps every other cell out of them while its cover takes their free
# sites, and it moved a cluster beside the south pins by up to 43 um. every placed cell is locked
# by then.
read_db $::env(SPARE_ROOM_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
lassign $::env(SPARE_ROOM) room_width room_rows room_pitch
set width [expr {round($room_width * $dbu)}]
set height [expr {round($room_rows * $row_height * $dbu)}]

set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([$box dx] - $width) <= 1 && abs([$box dy] - $height) <= 1 && [$blockage getMaxDensity] == 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed == 0} {
  utl::error FLW 950 "spare room: no block of rows kept free for the spares in $::env(SPARE_ROOM_ODB)"
}
puts "spare room: $removed blocks of rows freed for the spare clusters"

set regions 0
foreach region [$block getRegions] {
  if {[string match port_* [$region getName]]} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr regions
  }
}
puts "spare room: $regions regions of port registers removed"

write_db $::env(SPARE_ROOM_ODB)
