# Slice pins

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# north edge
# in_data[i] sits beside out_data[i], the low half of the word to the west, the controls
# on the spine between the halves.
set north {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend north "in_data\[$bit\]" "out_data\[$bit\]"
}
lappend north in_valid in_last in_ready out_ready out_valid out_first out_last
for {set bit 0} {$bit < 19} {incr bit} {
  lappend north "out_verdict\[$bit\]"
}
for {set bit 256} {$bit < 512} {incr bit} {
  lappend north "in_data\[$bit\]" "out_data\[$bit\]"
}

# south edge
# The clock is in the middle, links and resets beside it, the scan pins at both ends.
set south {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend south "scan_in\[$bit\]"
}
for {set bit 0} {$bit < 43} {incr bit} {
  lappend south "jt_entry\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend south "jt_index\[$bit\]"
}
lappend south jt_valid jt_done tick rst_n clk scan_en nack_credit nack_flit_valid
for {set bit 0} {$bit < 16} {incr bit} {
  lappend south "nack_flit\[$bit\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend south "scan_out\[$bit\]"
}

set placed [concat $north $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "pins: [$bterm getName] has no place on either edge"
  }
}

# Pins take every PIN_TRACK_STEP-th track of PIN_LAYER that no supply strap of that
# layer covers, centred on the middle of the die.
proc free_tracks {count} {
  global PIN_LAYER PIN_TRACK_STEP PIN_TRACK_PITCH PIN_TRACK_OFFSET die_width core_left
  global PDN_M5_STRAP
  lassign $PDN_M5_STRAP strap_width strap_spacing strap_pitch strap_offset
  set blocked_width [expr {2 * $strap_width + $strap_spacing + 2 * $PIN_TRACK_PITCH}]
  set tracks {}
  for {set x $PIN_TRACK_OFFSET} {$x < $die_width} {set x [expr {$x + $PIN_TRACK_STEP * $PIN_TRACK_PITCH}]} {
    set phase [expr {fmod($x - $core_left - $strap_offset + $PIN_TRACK_PITCH, $strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $strap_pitch}]
    }
    if {$phase < $blocked_width} continue
    lappend tracks $x
  }
  set first [expr {([llength $tracks] - $count) / 2}]
  if {$first < 0} {
    error "pins: $count pins do not fit on one edge"
  }
  lrange $tracks $first [expr {$first + $count - 1}]
}

foreach {edge names} [list north $north south $south] {
  if {$edge eq "north"} {
    set y [expr {$die_height - $PIN_LENGTH / 2}]
  } else {
    set y [expr {$PIN_LENGTH / 2}]
  }
  foreach name $names x [free_tracks [llength $names]] {
    place_pin -pin_name $name -layer $PIN_LAYER -location [list $x $y] -pin_size [list $PIN_WIDTH $PIN_LENGTH]
  }
}
