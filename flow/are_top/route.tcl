# Global route, timing repair on the routes and detailed route

set ::clock_tree_built 1
set checkpoint 8_cts
source $::env(LEVEL_DIR)/load_corners.tcl

set_dont_use $DONT_USE_CELLS
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM)/rcx_patterns.rules
set reports $::env(RESULTS)/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[[ord::get_db] getTech] findLayer M6]

# trunk wires
# Every rail in the channel meets each M7 strap in a via stack, whose M6 pads leave few M6
# tracks clear along the channel. The router, left alone, steps between tracks at every
# strap. So each long run of the trunk is laid here on the clear track nearest its driver,
# one track per run where runs share a stretch, and the router joins the pins to it.
set TRUNK_SPACING 0.072
set clear_of {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      dict set clear_of [list [$box yMin] [$box yMax]] 1
    }
  }
}
set track_grid [$block findTrackGrid $m6]
set tracks [$track_grid getGridY]
set half_width [expr {[$m6 getWidth] / 2}]
set keep [expr {round($TRUNK_SPACING * $dbu) + $half_width}]
set clear_tracks {}
foreach y $tracks {
  set clear 1
  foreach band [dict keys $clear_of] {
    lassign $band low high
    if {$y + $keep > $low && $y - $keep < $high} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend clear_tracks $y
  }
}

set laid {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  if {$east - $west < 20 * $dbu || $east - $west < [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} continue
  set driver_y [lindex [lassign [[$net getFirstOutput] getAvgXY] found] 1]
  set best {}
  foreach y $clear_tracks {
    set taken 0
    foreach run $laid {
      lassign $run run_west run_east run_y
      if {$run_y == $y && $west < $run_east && $east > $run_west} {
        set taken 1
      }
    }
    if {!$taken && (![llength $best] || abs($y - $driver_y) < abs($best - $driver_y))} {
      set best $y
    }
  }
  if {![llength $best]} {
    error "route: no clear M6 track for [$net getName]"
  }
  lappend laid [list $west $east $best]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $m6 ROUTED [$rule getLayerRule $m6]
  $encoder addPoint $west $best
  $encoder addPoint $east $best
  $encoder end
  puts [format "route: %s laid on M6 at y %.3f from x %.2f to %.2f um" [$net getName] \
    [expr {$best / double($dbu)}] [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
}

# slice sides
# The slices have no pins on their west and east sides, and their abstract blocks every
# layer up to its edge. A via on the last track beside that edge put its M6 pad 53 nm from
# the block, closer than M6 spacing allows, which the detailed router could not mend. A thin
# obstruction along those sides keeps the last track free.
set SLICE_SIDE_KEEP 0.1
set keep_width [expr {round($SLICE_SIDE_KEEP * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $SLICE_MASTER} continue
  set box [$inst getBBox]
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $keep_width}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] [expr {[$box xMax] + $keep_width}] [$box yMax]
  }
}

# global route
# Signals and clocks use M2 to M7, and M8 and M9 carry the grid alone. The hook keeps the
# trunk on M6 and M7 and routes it first.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
source $::env(ROUTE_HOOK)
global_route -congestion_report_file $reports/congestion.rpt -verbose

# setup repair on the global routes
# The trunk's laid runs have no global route, so these estimates leave their wire out. Hold
# waits for the extracted layout, in the ECO stage, since hold at the ports turns on the
# slices' clock pins, which the estimates leave 10 to 30 ps off.
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max
report_worst_slack -min
repair_timing -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

# antennas
# The kit's LEF states no antenna rules, so this finds nothing to repair unless that changes.
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_nets} {
  error "$antenna_nets nets break antenna rules, and the kit has no diode cell"
}

# detailed route
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports/route_drc.rpt -verbose 1 {*}$::DETAILED_ROUTE_ARGS
save_checkpoint 9_route

# reports on the routes
source flow/extract.tcl
extract_spef 9_route
read_constraints
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
