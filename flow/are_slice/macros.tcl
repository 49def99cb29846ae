# Slice macros, placed from their role and the data flow

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# The memories that feed an output port, found by walking back from the port through
# at most eight cells.
proc memories_behind {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set seen {}
  set found {}
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[[$inst getMaster] isBlock]} {
          lappend found [$inst getName]
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# A macro's bottom edge goes on MACRO_GRID_Y, where a row boundary meets an M4 track
# for the pins, so that no partial row lies beside it and its pins are on track.
proc on_grid {y} {
  global MACRO_GRID_Y
  expr {floor($y / $MACRO_GRID_Y + 1e-6) * $MACRO_GRID_Y}
}

# staging buffer
# Two columns of two against the west and east edges under the north strip, pins facing
# the datapath spine between them. The west column holds the low half of the payload word,
# whose pins are on the west half of the north edge.
set staging [macros_of $STAGING_MEMORY]
lassign [macro_size $STAGING_MEMORY] staging_width staging_height
set low_half [memories_behind {out_data[0]}]
set west {}
set east {}
foreach name $staging {
  if {$name in $low_half} {
    lappend west $name
  } else {
    lappend east $name
  }
}
if {[llength $west] != 2 || [llength $east] != 2} {
  error "macros: staging memories do not split into two halves (west $west, east $east)"
}
set upper [on_grid [expr {$core_top - $NORTH_STRIP - $staging_height}]]
set lower [on_grid [expr {$upper - $staging_height}]]
foreach name $west y [list $upper $lower] {
  place_macro -macro_name $name -orientation MY -location [list $core_left $y]
}
foreach name $east y [list $upper $lower] {
  place_macro -macro_name $name -orientation R0 -location [list [expr {$core_right - $staging_width}] $y]
}

# A pin edge under an M5 strap pair moves off it, away from the pins' side, so that the
# channel in front of the pins keeps its width. The pairs stand as the power grid stage lays
# them: the first strap's centre PDN_M5_STRAP's offset into the core, then one pitch apart.
proc clear_of_straps {edge away} {
  global PDN_M5_STRAP PIN_EDGE_STRAP_CLEARANCE core_left
  lassign $PDN_M5_STRAP width spacing pitch offset
  set first [expr {$core_left + $offset - $width / 2}]
  set span [expr {2 * $width + $spacing}]
  set clearance $PIN_EDGE_STRAP_CLEARANCE
  set pair [expr {floor(($edge - $first) / $pitch)}]
  foreach step {-1 0 1} {
    set left [expr {$first + ($pair + $step) * $pitch - $clearance}]
    set right [expr {$left + $span + 2 * $clearance}]
    if {$edge > $left + 1e-6 && $edge < $right - 1e-6} {
      return [expr {$away < 0 ? $left : $right}]
    }
  }
  return $edge
}

# slot-state banks
# Two facing columns of four around the merge logic, which keeps the 8:1 read mux short.
# The banks of a column stand MACRO_GRID_Y apart: a bank's lowest pin lies 48 nm above
# its edge, closer than the 72 nm that M4 needs from the obstruction of a bank below.
set slots [macros_of $SLOT_MEMORY]
lassign [macro_size $SLOT_MEMORY] slot_width slot_height
if {[llength $slots] != 8} {
  error "macros: expected eight $SLOT_MEMORY, found [llength $slots]"
}
set bottom [on_grid [expr {$core_bottom + $SOUTH_STRIP}]]
set west_column [expr {[clear_of_straps [expr {$middle - $MERGE_CHANNEL / 2}] -1] - $slot_width}]
set east_column [clear_of_straps [expr {$middle + $MERGE_CHANNEL / 2}] 1]
foreach name [lrange $slots 0 3] level {0 1 2 3} {
  place_macro -macro_name $name -orientation MY \
    -location [list $west_column [expr {$bottom + $level * ($slot_height + $MACRO_GRID_Y)}]]
}
foreach name [lrange $slots 4 7] level {0 1 2 3} {
  place_macro -macro_name $name -orientation R0 \
    -location [list $east_column [expr {$bottom + $level * ($slot_height + $MACRO_GRID_Y)}]]
}

# rank table
# Back to back with the west slot column, pins facing west to its compare logic, and one
# halo apart from it, since abutting obstructions leave the slot banks' pins too close.
set rank [macros_of $RANK_MEMORY]
lassign [macro_size $RANK_MEMORY] rank_width rank_height
if {[llength $rank] != 1} {
  error "macros: expected one $RANK_MEMORY, found [llength $rank]"
}
place_macro -macro_name [lindex $rank 0] -orientation R0 \
  -location [list [expr {$west_column - [lindex $MACRO_PLACE_HALO 0] - $rank_width}] $bottom]

# legality
# Every macro lies inside the core, clear of the others, upright and on a row boundary,
# or the floorplan stops here.
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name reaches outside the core"
  }
  foreach other $placed {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "macros: $name overlaps another macro"
    }
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macros: $name is not upright"
  }
  set pin_edge [expr {([$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]) / double($dbu)}]
  if {[clear_of_straps $pin_edge -1] != $pin_edge} {
    error "macros: the pin edge of $name lies within $PIN_EDGE_STRAP_CLEARANCE um of an M5 strap"
  }
  if {([$box yMin] - [$core yMin]) % round(0.27 * $dbu)} {
    error "macros: $name does not start on a row boundary"
  }
  lappend placed $box
  $inst setPlacementStatus FIRM
}
