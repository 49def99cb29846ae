# Clock trunk to the slices, register trees hung on it, ref_clk buffer and repair at both corners

set checkpoint 7_place
source $::env(LEVEL_DIR)/load_corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $DONT_USE_CELLS
source $::env(LEVEL_DIR)/clock_balance.tcl

# Estimates follow the extraction rules, so that the trunk is priced as it will be extracted.
set_extraction_rules_file $::env(PLATFORM)/rcx_patterns.rules

# The trunk routes on M6 and M7 at twice the spacing. It keeps the single width, because M6
# and M7 take only the widths of their width table (32, 160, 288 nm and up), and a 160 nm
# wire does not fit between the via stacks that join each rail to the M7 straps in the
# channel.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
create_ndr -name clock_trunk -width {M1:Pad *1} -spacing {M1:M5 *1 M6:M7 *2 M8:Pad *1}

# The trunk and the register trees are built of SLVT buffers, some 360 cells, while the
# top's repairs keep to the other thresholds. With the trunk in LVT the slices' clock pins
# came at 312 to 314 ps against the plan's 300. The trees' last buffers are LVT, like the
# slices' own tree: SLVT trees sped up less from the slow corner to the fast one than the
# slices' trees, and the top's registers came 6.7 ps later against the chip's at the fast
# corner than at the slow one. With LVT leaves the difference is 5.9 ps.
set TRUNK_BUFFER BUFx16f_ASAP7_75t_SL
set REFERENCE_BUFFER BUFx4_ASAP7_75t_L
set TAP_BUFFER BUFx8_ASAP7_75t_SL
# The tree builder's own root buffer under each tap. With a BUFx8 there, the west strip's
# roots drove 33 fF at a slew of 64 ps.
set TREE_ROOT_BUFFER BUFx16f_ASAP7_75t_SL
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set TRUNK_REPEATER_SPAN 180.0
set TRUNK_X [expr {$WEST_STRIP / 2}]
set WEST_TAP_X 2.4

# sites
# Clock cells stand on free sites near their aim, in the rows and clear of taps, slices,
# fences and each other. Cells already placed there give way in detailed placement.
set row_height [expr {round($ROW_HEIGHT * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows_by_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} || [[$inst getMaster] isBlock]} {
    lappend blocked [[$inst getBBox] getBox]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc site_is_free {x y width} {
  global blocked row_height
  foreach box $blocked {
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $row_height > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# Places a new cell of master on the free site nearest to (x, y) in microns, fixed.
proc place_clock_cell {name master_name x y} {
  global block db dbu rows_by_y row_height site_width blocked
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  set aim_x [expr {round($x * $dbu - $width / 2.0)}]
  set aim_y [expr {round($y * $dbu - $row_height / 2.0)}]
  set best {}
  foreach row_y [dict keys $rows_by_y] {
    if {abs($row_y - $aim_y) > 20 * $row_height} continue
    foreach row [dict get $rows_by_y $row_y] {
      lassign $row left right orient
      set site_x [expr {$left + round(($aim_x - $left) / double($site_width)) * $site_width}]
      foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24 32 -32} {
        set candidate [expr {$site_x + $step * $site_width}]
        if {$candidate < $left || $candidate + $width > $right} continue
        set cost [expr {abs($candidate - $aim_x) + abs($row_y - $aim_y)}]
        if {[llength $best] && $cost >= [lindex $best 0]} continue
        if {[site_is_free $candidate $row_y $width]} {
          set best [list $cost $candidate $row_y $orient]
        }
      }
    }
  }
  if {![llength $best]} {
    error "clock tree: no free site for $name near ($x, $y)"
  }
  lassign $best cost site_x site_y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  lappend blocked [[$inst getBBox] getBox]
  return $inst
}


proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# clock sinks
# Every sink of clk leaves the port net. The slices go onto the trunk, the link registers
# at each slice's inner edge onto that slice's branch, and the rest onto one tree.
set clock_net [[$block findBTerm clk] getNet]
set slices {}
set link_registers {}
set fenced {}
foreach region [$block getRegions] {
  if {![string match *_links [$region getName]]} continue
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {![[$inst getMaster] isSequential]} continue
      dict lappend link_registers [string map {_links {}} [$region getName]] $inst
      dict set fenced $inst 1
    }
  }
}
set rest_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $SLICE_MASTER} {
    lappend slices $inst
  } elseif {![dict exists $fenced $inst]} {
    lappend rest_sinks $iterm
  }
  $iterm disconnect
}
if {[llength $slices] != $SLICES} {
  error "clock tree: clk reaches [llength $slices] slices, not $SLICES"
}

# trunk geometry
# Each column of two facing slices has its clock pins straight across the centre channel.
set columns {}
set channel_y 0.0
foreach slice $slices {
  lassign [pin_centre [$slice findITerm clk]] x y
  dict lappend columns [format %.3f $x] $slice
  set channel_y [expr {$channel_y + $y / [llength $slices]}]
}
set column_xs [lsort -real [dict keys $columns]]
set root_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] / double($dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set trunk_cells {}
set trunk_nets [list $clock_net]

# Each level of the trunk runs along the channel in a lane of its own, so that the wires
# of levels that pass the same stretch never meet: the run from the west strip to the root
# south of the centre line, the halves from the root on it, and the quarters north of it.
# A buffer stands in the lane of the wire that it drives.
set LANE 2.16
set lanes [list [expr {$channel_y - $LANE}] $channel_y [expr {$channel_y + $LANE}]]

# Drives net from a new buffer at (x, y) whose input is on input_net.
proc trunk_buffer {name master x y input_net output_net} {
  global trunk_cells trunk_nets
  set inst [place_clock_cell $name $master $x $y]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lappend trunk_cells $inst
  if {$output_net ni $trunk_nets} {
    lappend trunk_nets $output_net
  }
  return $inst
}

# west strip and channel
# From the port the trunk rises through the west strip to the channel and runs along it to
# the root of the tree, with a repeater at least every TRUNK_REPEATER_SPAN.
set net [new_clock_net clock_trunk_0_net]
trunk_buffer clock_trunk_port $TRUNK_BUFFER [expr {$port_x + 1.0}] $port_y $clock_net $net
set path [list [list $TRUNK_X $port_y] [list $TRUNK_X [lindex $lanes 0]] [list $root_x [lindex $lanes 0]]]
set stops {}
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / $TRUNK_REPEATER_SPAN)))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    lappend stops [list [expr {$x0 + ($x1 - $x0) * $piece / $pieces}] [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]]
  }
  if {$to ne [lindex $path end]} {
    lappend stops $to
  }
}
set index 1
foreach stop $stops {
  lassign $stop x y
  set next [new_clock_net clock_trunk_${index}_net]
  trunk_buffer clock_trunk_$index $TRUNK_BUFFER $x $y $net $next
  set net $next
  incr index
}
set root_net $net


# balanced tree
# Each branch point halves the columns it serves. It has one buffer for each half, both on
# the incoming net, and each drives a wire of the same length to the centre of its half.
# The last wire reaches a buffer between the column's two facing slices, which drives their
# clock pins. That stage makes up for the wire from the western node to the west strip, so
# that the top's registers and the slices' come to the same mean arrival with no delay
# chain: without it, the top's came 16 ps after the slices' at the slow corner.
# A second buffer ahead of it delays the slices by some 18 ps more. The top's trees have
# no delay buffer left to take away, and with one column buffer alone the flat check read
# their registers 7.4 ps (slow) and 14.1 ps (fast) after the chip's mean.
set slice_branches {}
set node_nets {}
proc branch {name columns_here x input_net level} {
  global TRUNK_BUFFER columns slice_branches node_nets lanes
  if {[llength $columns_here] == 1} {
    set column_net [new_clock_net ${name}_column_net]
    set delay_net [new_clock_net ${name}_column_delay_net]
    trunk_buffer ${name}_column_delay $TRUNK_BUFFER $x [lindex $lanes 1] $input_net $delay_net
    trunk_buffer ${name}_column $TRUNK_BUFFER $x [lindex $lanes 1] $delay_net $column_net
    foreach slice [dict get $columns [lindex $columns_here 0]] {
      [$slice findITerm clk] connect $column_net
      dict set slice_branches [$slice getName] $column_net
    }
    return
  }
  if {[llength $columns_here] == 2} {
    dict set node_nets $x $input_net
  }
  set half [expr {[llength $columns_here] / 2}]
  foreach part [list [lrange $columns_here 0 $half-1] [lrange $columns_here $half end]] side {west east} {
    set child_x [expr {([lindex $part 0] + [lindex $part end]) / 2}]
    set output [new_clock_net ${name}_${side}_net]
    set offset [expr {$side eq "west" ? -1 : 1}]
    trunk_buffer ${name}_$side $TRUNK_BUFFER [expr {$x + $offset * 0.5}] [lindex $lanes $level] $input_net $output
    branch ${name}_$side $part $child_x $output [expr {$level + 1}]
  }
}
branch clock_tree $column_xs $root_x $root_net 1
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "clock tree: trunk of %d buffers, root at (%.2f, %.2f)" [llength $trunk_cells] $root_x $channel_y]

# taps
# The link registers of each slice hang on that slice's branch, and the rest of the top, which
# stands in clusters along the channel, on the branch points above the columns. Every group
# has a tap buffer, under which the tree builder builds its tree.
set taps {}
dict for {slice_name branch_net} $slice_branches {
  set slice [$block findInst $slice_name]
  lassign [pin_centre [$slice findITerm clk]] pin_x pin_y
  set side [expr {$pin_y > $channel_y ? 1 : -1}]
  set tap_net [new_clock_net ${slice_name}_links_clock]
  set tap [place_clock_cell ${slice_name}_links_tap $TAP_BUFFER $pin_x [expr {$channel_y + $side * 4 * $ROW_HEIGHT}]]
  [$tap findITerm A] connect $branch_net
  [$tap findITerm Y] connect $tap_net
  set registers {}
  foreach register [dict get $link_registers $slice_name] {
    [$register findITerm CLK] connect $tap_net
    lappend registers [$register getName]
  }
  dict set taps $slice_name [list $tap $registers]
}

# A cluster ends where the next sink along the channel lies over CLUSTER_GAP further east.
set CLUSTER_GAP 40.0
set by_x {}
foreach iterm $rest_sinks {
  lappend by_x [list [lindex [pin_centre $iterm] 0] $iterm]
}
set clusters {}
set cluster {}
set last_x {}
foreach entry [lsort -real -index 0 $by_x] {
  lassign $entry x iterm
  if {[llength $cluster] && $x - $last_x > $CLUSTER_GAP} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $entry
  set last_x $x
}
lappend clusters $cluster

# A cluster of fewer than CLUSTER_MIN sinks that lies nearer to a slice's link tap than to
# any other cluster hangs on that tap. Such sinks (the job table's flags of the slices' done)
# stand at a slice's inner edge, up to 600 um east of the west strip. On the strip's tree,
# whose skew the tree builder bounds, they would set the arrival of all its registers: two
# of them at 590 um put the mouth's tree 150 ps after the slices' mean.
set CLUSTER_MIN 32
set link_taps {}
dict for {slice_name entry} $taps {
  lappend link_taps [list [lindex [pin_centre [[lindex $entry 0] findITerm A]] 0] [lindex $entry 0]]
}
set kept {}
for {set index 0} {$index < [llength $clusters]} {incr index} {
  set cluster [lindex $clusters $index]
  set xs [lmap entry $cluster {lindex $entry 0}]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set gap Inf
  if {$index > 0} {
    set gap [expr {$low - [lindex $clusters $index-1 end 0]}]
  }
  if {$index < [llength $clusters] - 1} {
    set gap [expr {min($gap, [lindex $clusters $index+1 0 0] - $high)}]
  }
  set centre [mean_of $xs]
  set nearest [lindex [lsort -real -index 0 [lmap link $link_taps {list [expr {abs([lindex $link 0] - $centre)}] [lindex $link 1]}]] 0]
  if {[llength $cluster] < $CLUSTER_MIN && [lindex $nearest 0] < $gap} {
    set tap [lindex $nearest 1]
    foreach entry $cluster {
      [lindex $entry 1] connect [[$tap findITerm Y] getNet]
    }
    puts [format "clock tree: %d sinks from x %.1f to %.1f um on %s, %.1f um away" [llength $cluster] $low $high \
      [$tap getName] [lindex $nearest 0]]
    continue
  }
  lappend kept $cluster
}
set clusters $kept

# A cluster of fewer than CLUSTER_MIN sinks joins its nearer neighbour.
set merged {}
foreach cluster $clusters {
  if {[llength $merged] && ([llength $cluster] < $CLUSTER_MIN || [llength [lindex $merged end]] < $CLUSTER_MIN)} {
    lset merged end [concat [lindex $merged end] $cluster]
  } else {
    lappend merged $cluster
  }
}
set clusters $merged

# Each cluster hangs at the branch point above the two columns nearest to it, where a delay
# chain can still bring its tree to the slices' registers. Hung on a column, the deep trees
# of the NACK merge (1,600 registers behind 96 clock gates) came 20 to 30 ps late with no
# chain at all, and their latest registers passed the 595 ps insertion limit once routed.
# The clusters' taps do not load the trunk's own wire to that point, which would make those
# slices later than the others: a buffer of their own beside the root's pair drives a wire
# of the same length to the point.
#
# The cluster in the west strip, where the NACK merge stands, hangs from the node above the
# two western columns, on a buffer of its own beside that node's pair, so that its tree
# starts where the slices' last trunk wires start. It has one tap for each half north and
# south of the channel, at the mean height of its registers in the column that the merge's
# fence leaves free, and one for the job table in the channel's mouth, among its registers.
# Fed from a trunk stop by the corner, these registers came 16 ps before the slices' at the
# slow corner and 26 ps before them at the fast one: their chains of delay buffers shrink
# with the corner much more than the trunk's wires do, so that no chain suited both corners
# and the ports, which count from the mean arrival, saw another reference in each. Hung
# where the slices' wires start, the tree runs through the same kind of wire and cells as
# a slice's, and a chain of one or two buffers makes up the rest. With the job table under
# the south tap, that tree spanned 140 by 60 um and its registers came 35 ps late once
# routed.
set top_branches {}
set index 0
foreach cluster $clusters {
  set centre_x [mean_of [lmap entry $cluster {lindex $entry 0}]]
  set node_x [lindex [dict keys $node_nets] 0]
  foreach x [dict keys $node_nets] {
    if {abs($x - $centre_x) < abs($node_x - $centre_x)} {
      set node_x $x
    }
  }
  if {abs($TRUNK_X - $centre_x) < abs($node_x - $centre_x)} {
    if {![info exists west_strip_net]} {
      set west_strip_net [new_clock_net clock_tree_west_strip_net]
      set west_node_x [tcl::mathfunc::min {*}[dict keys $node_nets]]
      set west_feed_net [new_clock_net clock_tree_west_feed_net]
      trunk_buffer clock_tree_west_strip $TRUNK_BUFFER [expr {$west_node_x - 1.5}] [lindex $lanes 2] \
        [dict get $node_nets $west_node_x] $west_feed_net
      # A repeater just past the channel's mouth drives the taps. Without it the
      # registers came 12 ps later than the slices' at the fast corner and 2 ps at the
      # slow one, and with it in the mouth the detailed router did not close there. With
      # one repeater for each tap the job table's tree under the mouth tap came 60 ps late.
      trunk_buffer clock_tree_west_strip_repeater $TRUNK_BUFFER [expr {$WEST_STRIP + 12.0}] [lindex $lanes 2] \
        $west_feed_net $west_strip_net
      assign_ndr -ndr clock_trunk -net [$west_feed_net getName]
      assign_ndr -ndr clock_trunk -net [$west_strip_net getName]

      # A buffer of the same kind on the eastern node, driving nothing, loads it as the
      # strip's buffer loads the western one, so that both halves reach their slices together.
      set east_node_x [tcl::mathfunc::max {*}[dict keys $node_nets]]
      set east_load [place_clock_cell clock_tree_east_load $TRUNK_BUFFER [expr {$east_node_x + 1.5}] [lindex $lanes 2]]
      [$east_load findITerm A] connect [dict get $node_nets $east_node_x]
      lappend trunk_cells $east_load
    }
    set channel_bottom [expr {$SOUTH_STRIP + $SLICE_HEIGHT}]
    set channel_top [expr {$channel_bottom + $CHANNEL_Y}]
    set halves {}
    foreach entry $cluster {
      set y [lindex [pin_centre [lindex $entry 1]] 1]
      set side [expr {$y < $channel_bottom ? "south" : ($y > $channel_top ? "north" : "mouth")}]
      dict lappend halves $side [list $y {*}$entry]
    }
    dict for {side entries} $halves {
      set name top_clock_$index
      set tap_net [new_clock_net $name]
      set tap_y [mean_of [lmap entry $entries {lindex $entry 0}]]
      set tap_x [expr {$side eq "mouth" ? [mean_of [lmap entry $entries {lindex $entry 1}]] : $WEST_TAP_X}]
      set tap [place_clock_cell ${name}_tap $TAP_BUFFER $tap_x $tap_y]
      [$tap findITerm A] connect $west_strip_net
      [$tap findITerm Y] connect $tap_net
      foreach entry $entries {
        [lindex $entry 2] connect $tap_net
      }
      dict set taps $name [list $tap {}]
      puts [format "clock tree: %s, %d sinks of the west strip's %s part, on %s" $name [llength $entries] $side \
        [$west_strip_net getName]]
      incr index
    }
    continue
  }
  if {![dict exists $top_branches $node_x]} {
    set branch_net [new_clock_net clock_tree_top_[dict size $top_branches]_net]
    trunk_buffer clock_tree_top_[dict size $top_branches] $TRUNK_BUFFER $root_x [lindex $lanes 1] $root_net $branch_net
    assign_ndr -ndr clock_trunk -net [$branch_net getName]
    dict set top_branches $node_x $branch_net
  }
  set trunk_net [dict get $top_branches $node_x]
  set name top_clock_$index
  set tap_net [new_clock_net $name]
  set tap [place_clock_cell ${name}_tap $TAP_BUFFER $node_x [expr {[lindex $lanes 2] + ($index % 2 ? -2 : 2) * $ROW_HEIGHT}]]
  [$tap findITerm A] connect $trunk_net
  [$tap findITerm Y] connect $tap_net
  foreach entry $cluster {
    [lindex $entry 1] connect $tap_net
  }
  dict set taps $name [list $tap {}]
  puts [format "clock tree: %s, %d sinks from x %.1f to %.1f um, on %s" $name [llength $cluster] \
    [lindex $cluster 0 0] [lindex $cluster end 0] [$trunk_net getName]]
  incr index
}

# Existing cells give way to the clock cells.
detailed_placement

# register trees
# The tree builder takes each tap as the source of a clock of its own, so it builds under
# the taps and leaves the trunk alone. The design's clocks come back with the constraints.
foreach clock [all_clocks] {
  delete_clock $clock
}
dict for {name entry} $taps {
  lassign $entry tap
  create_clock -name $name -period 1000 [get_pins [$tap getName]/Y]
}
estimate_parasitics -placement
unset_dont_use [concat $TREE_ROOT_BUFFER $CLOCK_BUFFERS]
clock_tree_synthesis -root_buf $TREE_ROOT_BUFFER -buf_list $CLOCK_BUFFERS {*}$::env(CTS_ARGS)
set_dont_use [concat $TREE_ROOT_BUFFER $CLOCK_BUFFERS]

# leaf buffers in LVT
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    set master_name [string map {_ASAP7_75t_SL _ASAP7_75t_L} [[$inst getMaster] getName]]
    $inst swapMaster [$db findMaster $master_name]
  }
}

foreach clock [all_clocks] {
  delete_clock $clock
}

set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# balance
balance_taps {estimate_parasitics -placement} 5

# ref_clk
# Its three registers stand by the corner. One buffer among them gives the clock a tree.
set reference_net [[$block findBTerm ref_clk] getNet]
set points [lmap iterm [$reference_net getITerms] {pin_centre $iterm}]
set reference_buffer [insert_buffer -buffer_cell $REFERENCE_BUFFER -net ref_clk \
  -location [list [mean_of [lmap point $points {lindex $point 0}]] [mean_of [lmap point $points {lindex $point 1}]]] \
  -buffer_name ref_clk_buffer -net_name ref_clk_tree]
detailed_placement

# The trunk is kept as built, as are the taps and chains that the balance marked.
foreach cell $trunk_cells {
  set_dont_touch [$cell getName]
}
set_dont_touch [lmap net $trunk_nets {$net getName}]

estimate_parasitics -placement
foreach cell $trunk_cells {
  puts [format "clock tree: %-24s drives at %6.1f ps" [$cell getName] [late_arrival [$cell getName]/Y]]
}
report_arrivals
report_clock_latency
report_clock_skew

# timing repair
estimate_parasitics -placement
read_constraints
# Hold repair keeps 20 ps of setup slack, which the routed wires take back in part.
repair_timing -setup
# The ingress inputs wait for the ECO stage, whose tree is balanced on extracted parasitics:
# here their hold turns on the slices' clock pins, which these estimates leave 10 to 30 ps
# off, and the 3,871 cells that this repair gave them in release 1.3 kept 22 ps of hold above
# the ECO's margin on average once routed (run hold_rework).
source $::env(LEVEL_DIR)/hold_margins.tcl
set ingress [get_ports $INGRESS_INPUTS]
set_false_path -hold -from $ingress
free_scan_enable
repair_hold $HOLD_DELAY_CELLS -hold_margin 5 -setup_margin 20
hold_scan_enable
unset_path_exceptions -hold -from $ingress
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
file mkdir $reports
report_design_area
report_arrivals
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

# cells by class
set classes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set class slices
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set class registers
  } elseif {[regexp {^ICG} $master]} {
    set class "clock gates"
  } elseif {[regexp {^clock_|_clock_buffer$|_tap$|_delay|^clkbuf|^ref_clk_buffer} $name]} {
    set class "clock buffers"
  } elseif {[regexp {^hold} $name]} {
    set class "hold buffers"
  } elseif {[regexp {^(input|output)} $name]} {
    set class "port buffers"
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    set class "taps and fill"
  } else {
    set class logic
  }
  dict incr classes $class
}
dict for {class count} $classes {
  puts [format "cells: %-14s %6d" $class $count]
}

save_checkpoint 8_cts
