# Hold cells taken back where their paths keep the margin without them, and delay cells
# at the inputs sized to what each path lacks. Both work on the parasitics loaded.

# A cell of the hold class that a repair placed: the kit's delay cells and the buffers that
# hold repair and the port padding name. A port's own buffer stays, whatever its master.
proc is_hold_cell {inst} {
  set name [$inst getName]
  if {[string match input* $name] || [string match output* $name] || [$inst isDoNotTouch]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  expr {[string match HB* $master] || ([string match BUF* $master] && [string match *hold* $name])}
}

proc is_buffer_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

# The hold cells on the chain of buffers through inst, up to the first cell that is no buffer.
proc hold_chain {inst} {
  set found {}
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer_cell [$driver getInst]]} break
    lappend found [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer_cell $load]} {
        lappend found [$load getName]
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The port bus that a net comes from through buffers, or none.
proc input_bus_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [regsub {\[.*} [$bterm getName] {}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer_cell [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

# The margin of a hold cell: PORT_HOLD_MARGIN for the port delay cells and for any cell on a
# path from an input that the port padding serves (padded_input, hold_margins.tcl), since
# that path is to keep the larger margin, and ECO_HOLD_MARGIN for the rest.
proc hold_cell_margin {inst} {
  if {[string match port_hold* [$inst getName]]} {
    return $::PORT_HOLD_MARGIN
  }
  set bus [input_bus_of [[$inst findITerm A] getNet]]
  if {$bus ne "" && [padded_input $bus]} {
    return $::PORT_HOLD_MARGIN
  }
  return $::ECO_HOLD_MARGIN
}

# The hold that the paths through a cell keep above margin once the cell is gone: for each
# edge the worst hold slack at its output less its own delay, the lower of the two.
proc hold_spare {name margin} {
  set out [get_pins $name/Y]
  set edge [get_timing_edges -from [get_pins $name/A] -to $out]
  set spare {}
  foreach rf {rise fall} {
    set slack [get_property $out slack_min_$rf]
    if {$slack eq "" || $slack > 1e20} continue
    lappend spare [expr {$slack - [get_property $edge delay_min_$rf] - $margin}]
  }
  if {![llength $spare]} {
    return ""
  }
  tcl::mathfunc::min {*}$spare
}

# Takes back every hold cell whose paths keep more than its margin (hold_cell_margin) plus
# guard without it. Each round judges every cell with the others in place, so it takes at
# most one cell of a chain of buffers.
proc trim_hold_cells {guard} {
  set block [ord::get_db_block]
  set taken 0
  for {set round 1} {$round <= 6} {incr round} {
    set candidates {}
    foreach inst [$block getInsts] {
      if {![is_hold_cell $inst]} continue
      set name [$inst getName]
      set spare [hold_spare $name [hold_cell_margin $inst]]
      if {$spare ne "" && $spare > $guard} {
        lappend candidates [list $spare $name $inst]
      }
    }
    set chosen {}
    set blocked {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate spare name inst
      if {[dict exists $blocked $name]} continue
      lappend chosen $name
      foreach other [hold_chain $inst] {
        dict set blocked $other 1
      }
    }
    if {![llength $chosen]} break
    # remove_buffers with no names would take every buffer.
    remove_buffers {*}$chosen
    incr taken [llength $chosen]
    puts "hold cells: round $round took back [llength $chosen] of [llength $candidates] cells with hold to spare"
  }
  puts "hold cells: $taken taken back"
  return $taken
}

# The load pin nearest the endpoint of a hold path whose setup slack is at least
# setup_margin, or none. The port's own buffer keeps its place on the port.
proc hold_pad_pin {path setup_margin} {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    lappend pins $pin
  }
  foreach pin [lreverse [lrange $pins 1 end]] {
    if {[get_property $pin slack_max] >= $setup_margin} {
      return $pin
    }
  }
  return {}
}

# Gives each input in ports whose hold slack is below margin a delay cell at the load pin
# that hold_pad_pin finds, of the first of cells (smallest delay first) that brings the
# slack to margin without leaving less than setup_guard of setup slack at its output.
# Where the largest is not enough, another cell follows, up to limit cells a port.
proc pad_input_hold {ports margin cells setup_margin setup_guard limit} {
  unset_dont_use $cells
  set padded 0
  set short {}
  foreach port $ports {
    set name [get_full_name $port]
    for {set count 0} {$count < $limit} {incr count} {
      set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
      if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $margin} break
      set pin [hold_pad_pin [lindex $paths 0] $setup_margin]
      if {![llength $pin]} {
        lappend short [format "%s (%.1f ps, no pin with the setup slack for a delay cell)" $name \
          [get_property [lindex $paths 0] slack]]
        break
      }
      set cell [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
        -buffer_name port_hold -net_name port_hold_net]
      set cell_name [get_full_name $cell]
      incr padded
      set kept [lindex $cells 0]
      foreach master [lrange $cells 1 end] {
        if {[get_property $port slack_min] >= $margin} break
        replace_cell $cell $master
        if {[get_property [get_pins $cell_name/Y] slack_max] < $setup_guard} {
          replace_cell $cell $kept
          break
        }
        set kept $master
      }
    }
    set slack [get_property $port slack_min]
    if {$slack ne "" && $slack < $margin && $count == $limit} {
      lappend short [format "%s (%.1f ps after %d cells)" $name $slack $limit]
    }
  }
  set_dont_use $cells
  foreach line $short {
    puts "input hold: $line"
  }
  puts "input hold: $padded delay cells on [llength $ports] inputs, [llength $short] left below $margin ps"
  return $padded
}
