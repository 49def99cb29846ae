# Fences for the registers at each slice's inner edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# The flops whose data input (load) or output (driver) is on a net.
proc flops_at {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      set pin [[$iterm getMTerm] getName]
      if {($direction eq "load" && $pin eq "D") || ($direction eq "driver" && $pin in {Q QN})} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}

# A slice's link registers are the flops at the pins that it alone has (the link ends, the
# tick and the reset stage), wired directly or through one gate: the inverter behind a
# flop's QN, or the reset gating ahead of its D. That gate joins its flops in the fence: the
# inverter behind the slice's reset stage also drives the reset of that slice's NACK FIFO in
# the west strip, and left to the placer it stood on the way there, 220 ps from the slice's
# pin. The shared job table bus, the clock and the scan pins are left out. Returns the cells
# and the x of the pins that they serve.
proc link_registers {slice} {
  global dbu
  set found {}
  set pin_x {}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set slices 0
    foreach other [$net getITerms] {
      incr slices [[[$other getInst] getMaster] isBlock]
    }
    if {$slices > 1} continue
    set direction [expr {[$iterm isInputSignal] ? "driver" : "load"}]
    set flops [flops_at $net $direction]
    foreach other [$net getITerms] {
      set gate [$other getInst]
      if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} continue
      foreach pin [$gate getITerms] {
        if {[$pin getNet] eq "NULL" || [$pin getNet] eq $net} continue
        if {($direction eq "driver" && [$pin isInputSignal] && [$other isOutputSignal]) ||
            ($direction eq "load" && [$pin isOutputSignal] && [$other isInputSignal])} {
          set behind [flops_at [$pin getNet] $direction]
          lappend flops {*}$behind
          if {[llength $behind]} {
            lappend flops $gate
          }
        }
      }
    }
    if {![llength $flops]} continue
    foreach flop $flops {
      dict set found [$flop getName] $flop
    }
    set box [$iterm getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  list [dict values $found] $pin_x
}

# The fence stands in the channel against the slice's inner edge, centred on the pins that
# its registers serve, and keeps LINK_FENCE_DENSITY of its rows for them.
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne $SLICE_MASTER} continue
  lassign [link_registers $slice] registers pin_x
  if {![llength $registers]} {
    error "link registers: [$slice getName] has no register at its inner edge"
  }

  set area 0.0
  foreach inst $registers {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set width [expr {max($LINK_FENCE_MIN_WIDTH, $area / $LINK_FENCE_DENSITY / $LINK_FENCE_HEIGHT)}]
  set width [expr {ceil($width / $site_width) * $site_width}]
  set centre [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
  set left [expr {round(($centre - $width / 2) / $site_width) * $site_width}]

  set box [$slice getBBox]
  set halo [lindex $MACRO_PLACE_HALO 1]
  if {[$slice getOrient] eq "R0"} {
    set top [expr {[$box yMin] / double($dbu) - $halo}]
    set bottom [expr {$top - $LINK_FENCE_HEIGHT}]
  } else {
    set bottom [expr {[$box yMax] / double($dbu) + $halo}]
    set top [expr {$bottom + $LINK_FENCE_HEIGHT}]
  }

  set name "[$slice getName]_links"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round(($left + $width) * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $registers {
    $group addInst $inst
  }
  puts [format "link registers: %s, %d cells in %.2f by %.2f um at (%.2f, %.2f)" \
    [$slice getName] [llength $registers] $width $LINK_FENCE_HEIGHT $left $bottom]
}
