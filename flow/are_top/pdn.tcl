# Power grid: rails, M7 straps onto the slices' M6 straps, the M8 and M9 mesh and its bumps

set checkpoint 2_floorplan
source flow/load.tcl

foreach {layer resistance} $PDN_UPPER_LAYER_RESISTANCE {
  set_layer_rc -layer $layer -resistance $resistance
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and mesh
lassign $PDN_M7_STRAP m7_width m7_spacing m7_pitch m7_offset
lassign $PDN_M8_STRAP m8_width m8_spacing m8_pitch m8_offset
lassign $PDN_M9_STRAP m9_width m9_spacing m9_pitch m9_offset
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
# The rails reach M7 through narrow stacks, which leave most of the M5 tracks through the
# strips to the bus wires.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH -max_columns $PDN_STACK_COLUMNS
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_M8_M9_CUT_PITCH

# slices
# Their supply pins are the M6 straps, which the M7 straps cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $SLICE_MASTER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH

pdngen

# bump sites
# Each net's bumps stand on a rectangular array at a quarter of the slice pitch, with the
# other net's bumps at the centres between them. The array is aligned so that a column of
# each net stands a quarter pitch either side of every slice's middle, and its rows lie
# evenly about the middle of the die. Only bumps whose pad lies wholly on the core are
# kept. A pad covers the M9 straps of its net under it, so the sign-off drop analysis is
# fed wherever those straps cross an M8 strap of the same net inside the pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set pitch_x [expr {$SLICE_PITCH_X / $BUMP_DIVISION}]
set pitch_y [expr {($SLICE_HEIGHT + $CHANNEL_Y) / $BUMP_DIVISION}]
set half_pad [expr {$BUMP_PAD / 2.0}]

set slice_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $SLICE_MASTER} {
    set box [$inst getBBox]
    lappend slice_middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set origin_x [expr {[tcl::mathfunc::min {*}$slice_middles] - $pitch_x / 4}]
set origin_y [expr {($core_bottom + $core_top) / 2 - $pitch_y / 4}]
set reach_x [expr {int(($core_right - $core_left) / $pitch_x) + 2}]
set reach_y [expr {int(($core_top - $core_bottom) / $pitch_y) + 2}]

# Middles of one net's straps on a layer, across the strap direction.
proc strap_middles {net_name layer_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set middles {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      if {[$box getDY] > [$box getDX]} {
        lappend middles [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend middles [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  lsort -integer -unique $middles
}

proc within {values low high} {
  lmap value $values {expr {$value >= $low && $value <= $high ? $value : [continue]}}
}

set sources [open $::env(RESULTS)/power_sources.toml w]
puts $sources "# Bump sites of the top's M8 and M9 mesh, for the sign-off configuration"
puts $sources "\[power\]"
foreach net {VDD VSS} shift {0.0 0.5} {
  set columns [strap_middles $net M9]
  set rows [strap_middles $net M8]
  if {![llength $columns] || ![llength $rows]} {
    error "pdn: $net has no straps on M8 or M9"
  }
  set sites {}
  set bumps 0
  for {set row -$reach_y} {$row <= $reach_y} {incr row} {
    set y [expr {$origin_y + ($row + $shift) * $pitch_y}]
    if {$y - $half_pad < $core_bottom || $y + $half_pad > $core_top} continue
    for {set column -$reach_x} {$column <= $reach_x} {incr column} {
      set x [expr {$origin_x + ($column + $shift) * $pitch_x}]
      if {$x - $half_pad < $core_left || $x + $half_pad > $core_right} continue
      set points 0
      foreach strap_x [within $columns [expr {($x - $half_pad) * $dbu}] [expr {($x + $half_pad) * $dbu}]] {
        foreach strap_y [within $rows [expr {($y - $half_pad) * $dbu}] [expr {($y + $half_pad) * $dbu}]] {
          lappend sites [format {["%s", %.3f, %.3f]} $PDN_PIN_LAYER [expr {$strap_x / double($dbu)}] \
            [expr {$strap_y / double($dbu)}]]
          incr points
        }
      }
      if {!$points} {
        error [format "pdn: the %s bump at (%.2f, %.2f) covers no crossing of its straps" $net $x $y]
      }
      incr bumps
    }
  }
  puts $sources "sources.$net = \[\n  [join $sites ",\n  "],\n\]"
  puts "pdn: $bumps bumps for $net with [llength $sites] feed points, pitch [format {%.2f by %.2f} $pitch_x $pitch_y] um"
}
close $sources

# Every supply pin is on its net, and each net is one connected grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
save_checkpoint 3_pdn
