# Floorplan check of a top DEF against the plan's outline rules
#   CHECK_DEF=x.def CHECK_SETTINGS=flow/settings/are_top.tcl openroad -exit scripts/check_top_floorplan.tcl

source $::env(CHECK_SETTINGS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MEMORY_LEFS) $SLICE_LEF] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  puts "check_top_floorplan: FAIL $message"
  incr failures
}
proc note {message} {
  puts "check_top_floorplan: $message"
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# outline
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
note [format "die %.2f x %.2f um, aspect %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]
if {abs($aspect - 2.0) > 0.01} {
  fail [format "die aspect %.3f is not 2:1" $aspect]
}

# slices
# Two rows of four, the north row upright and the south row mirrored about x, so that
# every slice's bus pins face the long die edge beside it.
set boxes {}
for {set k 0} {$k < $SLICES} {incr k} {
  set inst [$block findInst u_slice$k]
  if {$inst eq "NULL"} {
    fail "no instance u_slice$k"
    continue
  }
  if {[[$inst getMaster] getName] ne $SLICE_MASTER} {
    fail "u_slice$k is not a $SLICE_MASTER"
  }
  set want [expr {$k < 4 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $want} {
    fail "u_slice$k stands in [$inst getOrient], not $want"
  }
  set box [$inst getBBox]
  dict set boxes $k [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# channels and strips
# Every gap between a slice and its neighbour or the die edge is at most the limit.
if {[dict size $boxes] == $SLICES} {
  set gaps {}
  for {set column 0} {$column < 4} {incr column} {
    lassign [dict get $boxes $column] nx0 ny0 nx1 ny1
    lassign [dict get $boxes [expr {$column + 4}]] sx0 sy0 sx1 sy1
    if {abs($nx0 - $sx0) > 1e-3} {
      fail "u_slice$column and u_slice[expr {$column + 4}] are not in one column"
    }
    lappend gaps "north strip above u_slice$column" [expr {$die_y1 - $ny1}]
    lappend gaps "south strip below u_slice[expr {$column + 4}]" [expr {$sy0 - $die_y0}]
    lappend gaps "centre channel at column $column" [expr {$ny0 - $sy1}]
    if {$column > 0} {
      lassign [dict get $boxes [expr {$column - 1}]] px0 py0 px1 py1
      lappend gaps "channel west of u_slice$column" [expr {$nx0 - $px1}]
    }
  }
  lappend gaps "west strip" [expr {[lindex [dict get $boxes 0] 0] - $die_x0}]
  lappend gaps "east strip" [expr {$die_x1 - [lindex [dict get $boxes 3] 2]}]
  set widest 0.0
  foreach {name width} $gaps {
    set widest [expr {max($widest, $width)}]
    if {$width < -1e-3 || $width > $STRIP_LIMIT + 1e-3} {
      fail [format "%s is %.3f um, outside 0 to %.1f um" $name $width $STRIP_LIMIT]
    }
  }
  note [format "widest channel or strip %.3f um" $widest]
}

# pin sides
# Configuration, NACK and test ports on the west edge, clocks and resets at the southwest
# corner, and each slice's bus ports on the long edge beside that slice.
proc pin_box {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    return {}
  }
  set box [$pin getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "port $name has no pin"
    continue
  }
  lassign $box x0 y0 x1 y1
  if {[regexp {^(cfg_|nack_|scan_en$|scan_in|scan_out)} $name]} {
    if {$x0 > $die_x0 + 1.0} {
      incr misplaced
      if {$misplaced <= 5} {
        fail "port $name is not on the west edge"
      }
    }
  } elseif {$name in $CORNER_PINS} {
    set on_west [expr {$x0 <= $die_x0 + 1.0 && $y0 < $die_y0 + 0.1 * ($die_y1 - $die_y0)}]
    set on_south [expr {$y0 <= $die_y0 + 1.0 && $x0 < $die_x0 + 0.1 * ($die_x1 - $die_x0)}]
    if {!$on_west && !$on_south} {
      fail "port $name is not at the southwest corner"
    }
  } elseif {[regexp {^s([0-7])_} $name -> k]} {
    if {![dict exists $boxes $k]} {
      continue
    }
    lassign [dict get $boxes $k] sx0 sy0 sx1 sy1
    set edge_ok [expr {$k < 4 ? $y1 >= $die_y1 - 1.0 : $y0 <= $die_y0 + 1.0}]
    set span_ok [expr {$x0 >= $sx0 - 1e-3 && $x1 <= $sx1 + 1e-3}]
    if {!$edge_ok || !$span_ok} {
      incr misplaced
      if {$misplaced <= 5} {
        fail "port $name is not on the die edge beside u_slice$k"
      }
    }
  }
}
if {$misplaced > 5} {
  fail "[expr {$misplaced - 5}] more ports off their edge"
}

if {$failures > 0} {
  puts "check_top_floorplan: FAIL $failures findings in $::env(CHECK_DEF)"
  exit 1
}
puts "check_top_floorplan: PASS $::env(CHECK_DEF)"
