# Fence for the NACK merge in the west strip

# The plan puts the top logic in the west strip, by the configuration and NACK ports. Left
# to the placer, the NACK merge (its eight FIFOs and the arbiter, some 1,600 registers) stood
# in the centre channel over the second column, where the channel's tightest place came to
# 108% of what the detailed router can fill. The trunk's last wire to that column's two
# slices then ran 87 um as M5 jogs, brought their clock pins 45 ps after the other columns'
# and cost the out_ready ports their setup slack. In the fence the merge's cells stand
# north and south of the channel's mouth, which stays free for the trunk's corner buffer,
# the west ports' buffers and the logic by the pins. The link registers at each slice's
# inner edge keep their own fences, and the links run along the channel to the merge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grouped {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set grouped $inst 1
  }
}
set members {}
foreach inst [$block getInsts] {
  if {[string match $WEST_FENCE_CELLS [$inst getName]] && ![dict exists $grouped $inst]} {
    lappend members $inst
  }
}
if {![llength $members]} {
  error "west logic: no cell matches $WEST_FENCE_CELLS"
}

# Each box takes half the cells at WEST_FENCE_DENSITY, against the mouth, so that the
# merge's clock tree spans no more of the strip than it needs.
set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set channel_bottom [expr {$SOUTH_STRIP + $SLICE_HEIGHT}]
set channel_top [expr {$channel_bottom + $CHANNEL_Y}]
set left [expr {[$core xMin] / double($dbu) + $WEST_FENCE_PORT_CLEARANCE}]
set right [expr {$WEST_STRIP - [lindex $MACRO_PLACE_HALO 0]}]
set height [expr {$area / $WEST_FENCE_DENSITY / ($right - $left) / 2}]
set boxes [list \
  [list [expr {$channel_bottom - $WEST_FENCE_MOUTH - $height}] [expr {$channel_bottom - $WEST_FENCE_MOUTH}]] \
  [list [expr {$channel_top + $WEST_FENCE_MOUTH}] [expr {$channel_top + $WEST_FENCE_MOUTH + $height}]]]
if {[lindex $boxes 0 0] < $WEST_FENCE_CORNER_CLEARANCE || [lindex $boxes 1 1] > [$core yMax] / double($dbu)} {
  error [format "west logic: %.0f um2 of cells need boxes %.1f um high, more than the strip has" $area $height]
}
set room [expr {2 * $height * ($right - $left)}]

set region [odb::dbRegion_create $block west_logic]
$region setRegionType EXCLUSIVE
foreach box $boxes {
  lassign $box bottom top
  set row_bottom [expr {ceil($bottom / $ROW_HEIGHT - 1e-6) * $ROW_HEIGHT}]
  set row_top [expr {floor($top / $ROW_HEIGHT + 1e-6) * $ROW_HEIGHT}]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($row_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($row_top * $dbu)}]
  puts [format "west logic: fence from (%.2f, %.2f) to (%.2f, %.2f) um" $left $row_bottom $right $row_top]
}
set group [odb::dbGroup_create $region west_logic]
foreach inst $members {
  $group addInst $inst
}
puts [format "west logic: %d cells, %.0f um2, in %.0f um2 of fence (%.0f%%)" [llength $members] $area $room \
  [expr {100 * $area / $room}]]
