# Slices: two rows of four, each placed by the ingress port it serves

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slice k is the one whose in_valid pin carries s<k>_in_valid. Slices 0 to 3 form the north
# row from west to east in R0, with their bus pins on their north edge. Slices 4 to 7 form
# the south row mirrored (MX), so that their bus pins face the south edge.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $SLICE_MASTER} {
    lappend slices $inst
  }
}
if {[llength $slices] != $SLICES} {
  error "macros: expected $SLICES instances of $SLICE_MASTER, found [llength $slices]"
}

set placed {}
for {set index 0} {$index < $SLICES} {incr index} {
  set port [$block findBTerm "s${index}_in_valid"]
  if {$port eq "NULL"} {
    error "macros: no port s${index}_in_valid"
  }
  set slice ""
  foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq [[lindex $slices 0] getMaster] && [[$iterm getMTerm] getName] eq "in_valid"} {
      set slice [$iterm getInst]
    }
  }
  if {$slice eq ""} {
    error "macros: s${index}_in_valid reaches no slice's in_valid"
  }

  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [lindex $SLICE_COLUMNS $column]
  set y [lindex $SLICE_ROWS $row]
  set orientation [expr {$row == 0 ? "R0" : "MX"}]
  place_macro -macro_name [$slice getName] -orientation $orientation -location [list $x $y] -exact
  lassign [$slice getLocation] placed_x placed_y
  if {abs($placed_x - round($x * $dbu)) > 0 || abs($placed_y - round($y * $dbu)) > 0} {
    error "macros: [$slice getName] landed at ($placed_x, $placed_y), not at ($x, $y)"
  }
  set box [[$slice getBBox] getBox]
  if {![[$block getCoreArea] contains $box]} {
    error "macros: [$slice getName] reaches outside the core"
  }
  foreach other $placed {
    if {[$box overlaps [[$other getBBox] getBox]]} {
      error "macros: [$slice getName] overlaps [$other getName]"
    }
  }
  lappend placed $slice
  $slice setPlacementStatus FIRM
  puts [format "macros: %s is slice %d at (%.3f, %.3f) %s" [$slice getName] $index $x $y $orientation]
}
