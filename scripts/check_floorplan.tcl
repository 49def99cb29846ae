# Floorplan and scan check of a slice DEF against the flow's settings
#   CHECK_DEF=x.def CHECK_STAGE=floorplan|place CHECK_SETTINGS=flow/settings/are_slice.tcl openroad -exit scripts/check_floorplan.tcl

source $::env(CHECK_SETTINGS)
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan place}} {
  puts "check_floorplan: FAIL unknown stage $stage"
  exit 1
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MEMORY_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc note {message} {
  puts "check_floorplan: $message"
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# utilization
# At the floorplan it is the start figure, of the synthesized cells and the macros.
# After placement scan, port buffers and repair have come on top, up to a ceiling.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
note [format "%s utilization %.1f%%" $stage $utilization]
if {$stage eq "floorplan" && abs($utilization - $START_UTILIZATION) > $START_UTILIZATION_TOLERANCE} {
  fail [format "start utilization %.1f%% is more than %.1f from %.1f%%" $utilization $START_UTILIZATION_TOLERANCE $START_UTILIZATION]
}
if {$stage eq "place" && $utilization > $PLACED_UTILIZATION_LIMIT} {
  fail [format "placed utilization %.1f%% is over %.1f%%" $utilization $PLACED_UTILIZATION_LIMIT]
}

# macros
# Every memory stands upright, so its pins stay on a vertical edge where M4 reaches them,
# on a row boundary, and the staging and slot memories face the datapath in the middle.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 13} {
  fail "[llength $macros] macros, not 13"
}
set middle [um [expr {([$core xMin] + [$core xMax]) / 2}]]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY}} {
    fail "$name ($master) is placed $orient, not upright"
  }
  set rows [expr {[um [expr {[$box yMin] - [$core yMin]}]] / 0.27}]
  if {abs($rows - round($rows)) > 1e-3} {
    fail "$name does not start on a row boundary"
  }
  if {$master in [list $STAGING_MEMORY $SLOT_MEMORY]} {
    set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set facing [expr {$centre < $middle ? "MY" : "R0"}]
    if {$orient ne $facing} {
      fail "$name ($master) is placed $orient, its pins facing away from the datapath"
    }
  }
}

# keep-outs and rows
# No cell lies inside a macro's halo, and no row piece is so short that it gets no tap.
lassign $MACRO_PLACE_HALO halo_x halo_y
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halos [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
    [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}] [$inst getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach halo $halos {
    lassign $halo hx0 hy0 hx1 hy1 macro
    if {$x0 < $hx1 - 1e-3 && $x1 > $hx0 + 1e-3 && $y0 < $hy1 - 1e-3 && $y1 > $hy0 + 1e-3} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the keep-out of $macro"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in all lie in keep-outs"
}
foreach row [$block getRows] {
  set length [um [[$row getBBox] dx]]
  if {$length < $TAP_ROW_MIN_WIDTH} {
    fail [format "row %s is %.2f um long, under %.1f um" [$row getName] $length $TAP_ROW_MIN_WIDTH]
  }
}

# channels and strips
# Side by side, two macros or a macro and the core edge either touch, leave a gap that the
# halos fill, or leave a channel wide enough for rows with taps. The bus flops keep a strip
# of NORTH_STRIP under the north edge.
set least_channel [expr {2 * $halo_x + $TAP_ROW_MIN_WIDTH}]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
foreach inst $macros {
  set box [$inst getBBox]
  set gaps [list [list [expr {[um [$box xMin]] - $core_left}] "the west core edge"] \
    [list [expr {$core_right - [um [$box xMax]]}] "the east core edge"]]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {[$other_box xMin] >= [$box xMax]} {
      lappend gaps [list [um [expr {[$other_box xMin] - [$box xMax]}]] [$other getName]]
    }
  }
  foreach gap $gaps {
    lassign $gap width neighbour
    if {$width > 2 * $halo_x + 1e-3 && $width < $least_channel - 1e-3} {
      fail [format "%s leaves a %.2f um channel to %s, under %.2f um" [$inst getName] $width $neighbour $least_channel]
    }
  }
  if {$core_top - [um [$box yMax]] < $NORTH_STRIP - $MACRO_GRID_Y - 1e-3} {
    fail [format "%s lies %.2f um under the north core edge, in the bus strip" [$inst getName] [expr {$core_top - [um [$box yMax]]}]]
  }
}

# pins
# Buses on the north edge with in_data[i] beside out_data[i], centred on the datapath;
# clock, reset, links and scan in the middle of the south edge; signal pins no higher than M6.
set die_height [um [$die yMax]]
set die_width [um [$die xMax]]
set north {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $PDN_PIN_LAYER} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName], not $PDN_PIN_LAYER"
        }
      }
    }
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "$name has no pin shape"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]} {
    fail "$name is on $layer, above $MAX_ROUTING_LAYER"
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[regexp {^(in|out)_} $name]} {
    lappend north [list $name $x]
    if {$y < $die_height - 1.0} {
      fail "$name is not on the north edge"
    }
  } else {
    lappend south [list $name $x]
    if {$y > 1.0} {
      fail "$name is not on the south edge"
    } elseif {abs($x - $die_width / 2) > $die_width / 4} {
      fail [format "%s is at x %.1f, outside the middle of the south edge" $name $x]
    }
  }
}
set order [lmap entry [lsort -real -index 1 $north] {lindex $entry 0}]
set apart 0
for {set bit 0} {$bit < 512} {incr bit} {
  set in [lsearch -exact $order "in_data\[$bit\]"]
  set out [lsearch -exact $order "out_data\[$bit\]"]
  if {$in < 0 || $out < 0 || abs($in - $out) != 1} {
    incr apart
  }
}
if {$apart} {
  fail "$apart bits of in_data do not sit beside their out_data"
}
if {[llength $north]} {
  set positions [lmap entry $north {lindex $entry 1}]
  set centre [expr {([tcl::mathfunc::min {*}$positions] + [tcl::mathfunc::max {*}$positions]) / 2}]
  if {abs($centre - $die_width / 2) > 2.0} {
    fail [format "the buses are centred at x %.1f, not on the datapath at %.1f" $centre [expr {$die_width / 2}]]
  }
}

# routing layers
# The slice routes signals on M1 to M6 and leaves the layers above to the top.
if {$MAX_ROUTING_LAYER ne "M6"} {
  fail "the flow routes up to $MAX_ROUTING_LAYER, not M6"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 6} {
      fail "[$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# scan chains
# Each chain runs from scan_in[i] through scan flops on clk to scan_out[i], every scan flop
# is on exactly one chain, the chains differ in length by one at most, and they follow the
# flops' bands from west to east.
# The scan inputs behind a net, through buffers and the inverter pairs that timing repair
# lays, and whether it reaches the port.
proc scan_loads {net port} {
  set flops {}
  set reaches [expr {$port in [$net getBTerms]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lassign [scan_loads [[$inst findITerm Y] getNet] $port] more behind
      lappend flops {*}$more
      set reaches [expr {$reaches || $behind}]
    }
  }
  list $flops $reaches
}

if {$stage eq "place"} {
  set clock [[$block findBTerm clk] getNet]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] 0
      set clock_net [[$inst findITerm CLK] getNet]
      set source $clock_net
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
          set source [[[$iterm getInst] findITerm CLK] getNet]
        }
      }
      if {$source ne $clock} {
        fail "[$inst getName] is clocked by [$clock_net getName], not clk"
      }
    }
  }
  if {![dict size $scan_flops]} {
    fail "no scan flop"
  }
  set lengths {}
  set centres {}
  for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set scan_in [$block findBTerm "$SCAN_IN_PORT\[$chain\]"]
    set scan_out [$block findBTerm "$SCAN_OUT_PORT\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fail "chain $chain has no scan_in or scan_out port"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set x_sum 0.0
    while {1} {
      lassign [scan_loads $net $scan_out] next reaches_out
      if {[llength $next] > 1} {
        fail "chain $chain forks at [$net getName]"
        break
      }
      if {![llength $next]} {
        if {!$reaches_out} {
          fail "chain $chain ends at [$net getName] without reaching $SCAN_OUT_PORT\[$chain\]"
        }
        break
      }
      set flop [lindex $next 0]
      if {![dict exists $scan_flops [$flop getName]] || [dict get $scan_flops [$flop getName]]} {
        fail "chain $chain passes [$flop getName] twice or through a flop that is not a scan flop"
        break
      }
      dict set scan_flops [$flop getName] 1
      incr length
      set x_sum [expr {$x_sum + [um [lindex [$flop getLocation] 0]]}]
      set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    lappend centres [expr {$length ? $x_sum / $length : 0}]
  }
  # scan_en reaches the SE pins through a buffer tree, no net of it driving more than
  # SCAN_ENABLE_MAX_FANOUT pins.
  set nets [list [[$block findBTerm $SCAN_ENABLE_PORT] getNet]]
  set widest 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr sinks
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $sinks)}]
  }
  note "scan_en tree: widest net drives $widest pins"
  if {$widest > $SCAN_ENABLE_MAX_FANOUT} {
    fail "a net of the scan_en tree drives $widest pins, over $SCAN_ENABLE_MAX_FANOUT"
  }

  set missed [llength [lsearch -all [dict values $scan_flops] 0]]
  if {$missed} {
    fail "$missed scan flops are on no chain"
  }
  if {[llength $lengths] == $SCAN_CHAINS} {
    note "chains of [join $lengths {, }] flops"
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
      fail "chain lengths differ by more than one"
    }
    if {$centres ne [lsort -real $centres]} {
      fail "the chains do not follow their bands from west to east"
    }
  }
}

if {$failures} {
  puts "check_floorplan: FAIL, $failures findings in $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: pass, $::env(CHECK_DEF)"
