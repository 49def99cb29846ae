# Top pins: each slice's buses across from its pins, the rest on the west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]

# long edges
# A bus port stands straight across the strip from the slice pin that it feeds or reads, so
# the ports keep the slice's order, on the north edge for an upright slice and on the south
# edge for a mirrored one. Its scan ports, whose slice pins are on the inner edge,
# flank the buses: scan_in at the west end and scan_out at the east end.
set bus_pins {}
set scan_pins {}
set upright {}
foreach port [$block getBTerms] {
  if {![regexp {^s(\d+)_(\S+)$} [$port getName] -> index name]} continue
  set iterm NULL
  foreach candidate [[$port getNet] getITerms] {
    if {[[[$candidate getInst] getMaster] getName] eq $SLICE_MASTER} {
      set iterm $candidate
    }
  }
  if {$iterm eq "NULL"} {
    error "pins: [$port getName] reaches no slice pin"
  }
  dict set upright $index [expr {[[$iterm getInst] getOrient] eq "R0"}]
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit]} {
    dict lappend scan_pins $index [list $port $direction $bit]
    continue
  }
  set box [$iterm getBBox]
  dict lappend bus_pins $index [list $port [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
}

dict for {index entries} $bus_pins {
  if {[dict get $upright $index]} {
    set y [expr {$die_height - $PIN_LENGTH / 2}]
  } else {
    set y [expr {$PIN_LENGTH / 2}]
  }
  set positions [lmap entry $entries {lindex $entry 1}]
  set west_end [tcl::mathfunc::min {*}$positions]
  set east_end [tcl::mathfunc::max {*}$positions]
  foreach entry $entries {
    lassign $entry port x
    place_pin -pin_name [$port getName] -layer $BUS_PIN_LAYER -location [list $x $y] \
      -pin_size [list $PIN_WIDTH $PIN_LENGTH]
  }
  set chains [expr {[llength [dict get $scan_pins $index]] / 2}]
  foreach entry [dict get $scan_pins $index] {
    lassign $entry port direction bit
    if {$direction eq "in"} {
      set x [expr {$west_end - ($chains - $bit) * $SCAN_PIN_PITCH}]
    } else {
      set x [expr {$east_end + ($bit + 1) * $SCAN_PIN_PITCH}]
    }
    place_pin -pin_name [$port getName] -layer $BUS_PIN_LAYER -location [list $x $y] \
      -pin_size [list $PIN_WIDTH $PIN_LENGTH]
  }
  puts [format "pins: slice %d buses from x %.3f to %.3f, %d pins" $index $west_end $east_end \
    [expr {[llength $entries] + [llength [dict get $scan_pins $index]]}]]
}

# west edge
# Scan, configuration and NACK pins, in that order from the south, centred on the channel
# where the top logic meets the slices' links. The clocks and resets enter at the south end.
set groups {scan {} cfg {} nack {}}
set corner {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND} || [regexp {^s\d+_} $name]} continue
  if {$name in $CORNER_PINS} {
    lappend corner $name
    continue
  }
  regexp {^([a-z]+)} $name -> group
  if {![dict exists $groups $group]} {
    error "pins: $name has no place on the west edge"
  }
  dict lappend groups $group $name
}
set west {}
foreach group {scan cfg nack} {
  lappend west {*}[lsort -dictionary [dict get $groups $group]]
}

set channel_middle [expr {[lindex $SLICE_ROWS 1] + $SLICE_HEIGHT + $CHANNEL_Y / 2}]
set y [expr {$channel_middle - ([llength $west] - 1) * $WEST_PIN_PITCH / 2}]
set y [expr {$WEST_TRACK_OFFSET + ceil(($y - $WEST_TRACK_OFFSET) / $WEST_TRACK_PITCH) * $WEST_TRACK_PITCH}]
foreach name $west {
  place_pin -pin_name $name -layer $WEST_PIN_LAYER -location [list [expr {$PIN_LENGTH / 2}] $y] \
    -pin_size [list $PIN_LENGTH $PIN_WIDTH]
  set y [expr {$y + $WEST_PIN_PITCH}]
}

set y [expr {$WEST_TRACK_OFFSET + ceil(($CORNER_PIN_START - $WEST_TRACK_OFFSET) / $WEST_TRACK_PITCH) * $WEST_TRACK_PITCH}]
foreach name $CORNER_PINS {
  if {$name ni $corner} {
    error "pins: no port $name"
  }
  place_pin -pin_name $name -layer $WEST_PIN_LAYER -location [list [expr {$PIN_LENGTH / 2}] $y] \
    -pin_size [list $PIN_LENGTH $PIN_WIDTH]
  set y [expr {$y + $WEST_PIN_PITCH}]
}
puts "pins: [llength $west] on the west edge, [llength $corner] at the southwest corner"
