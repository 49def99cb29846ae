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
# Each net's bumps stand on a square array at a quarter of the slice pitch, starting from
# the slices' own corner, and the other net's bumps at the centres between them. Each site
# moves to the middle of the nearest M9 strap of its net, where the sign-off drop analysis
# feeds the mesh.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set pitch_x [expr {$SLICE_PITCH_X / $BUMP_DIVISION}]
set pitch_y [expr {($SLICE_HEIGHT + $CHANNEL_Y) / $BUMP_DIVISION}]
set origin_x [expr {[lindex $SLICE_COLUMNS 0] + $pitch_x / 4}]
set origin_y [expr {[lindex $SLICE_ROWS 1] + $pitch_y / 4}]

proc strap_centres {net_name layer_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      if {[$box getDY] > [$box getDX]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  lsort -integer -unique $centres
}

set sources [open $::env(RESULTS)/power_sources.toml w]
puts $sources "# Bump sites of the top's M8 and M9 mesh, for the sign-off configuration"
puts $sources "\[power\]"
foreach net {VDD VSS} shift {0.0 0.5} {
  set straps [strap_centres $net $PDN_PIN_LAYER]
  if {![llength $straps]} {
    error "pdn: $net has no strap on $PDN_PIN_LAYER"
  }
  set sites {}
  for {set row -1} {1} {incr row} {
    set y [expr {$origin_y + ($row + $shift) * $pitch_y}]
    if {$y > $core_top} break
    if {$y < $core_bottom} continue
    for {set column -1} {1} {incr column} {
      set x [expr {$origin_x + ($column + $shift) * $pitch_x}]
      if {$x > $core_right} break
      if {$x < $core_left} continue
      set nearest [lindex $straps 0]
      foreach strap $straps {
        if {abs($strap - $x * $dbu) < abs($nearest - $x * $dbu)} {
          set nearest $strap
        }
      }
      lappend sites [format {["%s", %.3f, %.3f]} $PDN_PIN_LAYER [expr {$nearest / double($dbu)}] $y]
    }
  }
  puts $sources "sources.$net = \[\n  [join $sites ",\n  "],\n\]"
  puts "pdn: [llength $sites] bump sites for $net, pitch [format {%.2f by %.2f} $pitch_x $pitch_y] um"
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
