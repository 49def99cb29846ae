# Fences for the NACK merge in the west strip

# The plan puts the top logic in the west strip, by the configuration and NACK ports. Left
# to the placer, the NACK merge (its eight FIFOs and the arbiter, some 1,600 registers) stood
# in the centre channel over the second column, where the channel's tightest place came to
# 108% of what the detailed router can fill. The trunk's last wire to that column's two
# slices then ran 87 um as M5 jogs, brought their clock pins 45 ps after the other columns'
# and cost the out_ready ports their setup slack. In the fences the merge's cells stand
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

proc cell_area {insts} {
  global dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# The slices and the heights of the ports that the cells reach, directly or through one
# gate outside the merge (the inverters behind the link flops, the port buffers). A slice
# counts also through the link registers at its inner edge, which hold the flops at its
# pins. Nets that reach more than one slice (clock, scan enable) are left out.
set link_slices {}
foreach group [$block getGroups] {
  if {![string match *_links [$group getName]]} continue
  set slice [$block findInst [string range [$group getName] 0 end-6]]
  foreach inst [$group getInsts] {
    dict set link_slices $inst $slice
  }
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc far_ends {insts} {
  global dbu link_slices
  set own {}
  foreach inst $insts {
    dict set own $inst 1
  }
  set slices {}
  set ports {}
  set gates {}
  set nets {}
  foreach inst $insts {
    lappend nets {*}[signal_nets $inst]
  }
  foreach hop {0 1} {
    set next {}
    foreach net [lsort -unique $nets] {
      set reached {}
      set others {}
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[[$other getMaster] isBlock]} {
          dict set reached $other 1
        } elseif {[dict exists $link_slices $other]} {
          dict set reached [dict get $link_slices $other] 1
        } elseif {![dict exists $own $other] && ![[$other getMaster] isSequential]} {
          lappend others $other
        }
      }
      if {[dict size $reached] > 1} continue
      foreach slice [dict keys $reached] {
        dict set slices $slice 1
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend ports [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
      foreach other $others {
        if {![dict exists $gates $other]} {
          dict set gates $other 1
          lappend next {*}[signal_nets $other]
        }
      }
    }
    set nets $next
  }
  list [dict keys $slices] $ports
}

# groups
# Each clock gate of a FIFO serves one segment of a record, 14 or 16 flops that the placer
# spread by bit along the fence. With one fence for the whole merge, every gate's flops
# stood in both halves, up to 190 um apart across the channel's mouth, and their gated
# clocks came 80 ps apart once routed. So each FIFO's records have a fence of its own, on
# the side of the slice whose NACK link it ends. The pointers and the arbiter stay together
# in the fence nearest the mouth on the side of the NACK ports. With the read pointers in
# the far fences, nack_ready missed their setup by 76 ps at placement, and with the write
# pointers there, repair buffers on the flit valid wire from the link registers found no
# room in the channel and were legalized up to 330 um away.
set channel_bottom [expr {$SOUTH_STRIP + $SLICE_HEIGHT}]
set channel_top [expr {$channel_bottom + $CHANNEL_Y}]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
set links {}
set shared {}
foreach inst $members {
  if {[regexp {g_link\\?\[(\d+)\\?\]\.u_fifo\.g_entry} [$inst getName] -> link]} {
    dict lappend links $link $inst
  } else {
    lappend shared $inst
  }
}
set sides {south {} north {}}
foreach link [lsort -integer [dict keys $links]] {
  set cells [dict get $links $link]
  set slices [lindex [far_ends $cells] 0]
  if {[llength $slices] != 1} {
    error "west logic: the records of NACK link $link reach [llength $slices] slices, not one"
  }
  set box [[lindex $slices 0] getBBox]
  set slice_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set side [expr {$slice_y > $channel_middle ? "north" : "south"}]
  dict lappend sides $side [list [expr {[$box xMin] / double($dbu)}] "records $link" $cells]
}
set ports [lindex [far_ends $shared] 1]
set shared_side [expr {[llength $ports] && [tcl::mathop::+ {*}$ports] / [llength $ports] < $channel_middle ? "south" : "north"}]

# boxes
# Each side's fences stack outward from the mouth, the control first and then the records
# for the nearest slice, each as many rows high as its cells need at WEST_FENCE_DENSITY.
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu) + $WEST_FENCE_PORT_CLEARANCE}]
set right [expr {$WEST_STRIP - [lindex $MACRO_PLACE_HALO 0]}]
set total 0.0
set room 0.0
dict for {side entries} $sides {
  set entries [lsort -real -index 0 $entries]
  if {$side eq $shared_side} {
    set entries [linsert $entries 0 [list {} "control" $shared]]
  }
  if {$side eq "south"} {
    set edge [expr {floor(($channel_bottom - $WEST_FENCE_MOUTH) / $ROW_HEIGHT + 1e-6) * $ROW_HEIGHT}]
    set step -1
  } else {
    set edge [expr {ceil(($channel_top + $WEST_FENCE_MOUTH) / $ROW_HEIGHT - 1e-6) * $ROW_HEIGHT}]
    set step 1
  }
  foreach entry $entries {
    lassign $entry slice_x label cells
    set area [cell_area $cells]
    set height [expr {ceil($area / $WEST_FENCE_DENSITY / ($right - $left) / $ROW_HEIGHT - 1e-6) * $ROW_HEIGHT}]
    set far [expr {$edge + $step * $height}]
    set bottom [expr {min($edge, $far)}]
    set top [expr {max($edge, $far)}]
    if {$bottom < $WEST_FENCE_CORNER_CLEARANCE || $top > [$core yMax] / double($dbu)} {
      error [format "west logic: the fence of %s, %.1f to %.1f um, leaves the strip" $label $bottom $top]
    }
    set name [string trimright "west_logic_[join $label _]" _]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
      $group addInst $inst
    }
    puts [format "west logic: %s, %d cells, %.0f um2, fence from (%.2f, %.2f) to (%.2f, %.2f) um" \
      $label [llength $cells] $area $left $bottom $right $top]
    set total [expr {$total + $area}]
    set room [expr {$room + $height * ($right - $left)}]
    set edge $far
  }
}
puts [format "west logic: %d cells, %.0f um2, in %.0f um2 of fence (%.0f%%)" [llength $members] $total $room \
  [expr {100 * $total / $room}]]

# mouth
# The mouth, the strip between the fences and the channel's first WEST_FENCE_MOUTH, carries
# every net of the west ports. Global placement keeps it at MOUTH_DENSITY of cells, so that the
# configuration decoder and the job table stand east along the channel and leave the mouth's
# tracks to those nets. The blockages go after global placement (mouth_blockages), since
# the tap cells and row ends under them would fail the placement check.
set mouth_blockages {}
set mouth_boxes [list \
  [list [expr {[$core xMin] / double($dbu)}] [expr {$channel_bottom - $WEST_FENCE_MOUTH}] \
    $WEST_STRIP [expr {$channel_top + $WEST_FENCE_MOUTH}]] \
  [list $WEST_STRIP $channel_bottom [expr {$WEST_STRIP + $WEST_FENCE_MOUTH}] $channel_top]]
foreach box $mouth_boxes {
  lappend mouth_blockages [create_blockage -region $box -max_density $MOUTH_DENSITY]
  puts [format "west logic: mouth from (%.2f, %.2f) to (%.2f, %.2f) um at most %d%% cells" {*}$box $MOUTH_DENSITY]
}
