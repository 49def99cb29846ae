# Balance of the top's register trees against the slices, shared by the clock tree and ECO stages

# Every tree of the top's registers aims at the mean arrival of the slices' registers, so
# that the top's own mean, from which sign-off counts the port budgets, and the chip's mean,
# from which the flat check counts them, are the same. The slices' mean is the arrival at
# their clock pins plus the mean of their registers behind the pin, from the slice's layout
# at each corner. Arrivals are taken midway between early and late, as the port budgets
# take them. A chain of delay buffers ahead of each tap makes up the difference at the slow
# corner. Taps are the cells named *_tap, and their chains the delay buffers in front of
# them.
set DELAY_BUFFER BUFx2_ASAP7_75t_L
set DELAY_STEP 20.0
# Tap sizes for the last few picoseconds, which a chain's step is too coarse for.
set TAP_MASTERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc late_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# Arrival of the rising clock at a pin at one corner, midway between early and late.
proc corner_arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock balance: no arrival of clk at $pin_name at the $corner corner"
  }
  expr {($early + $late) / 2.0}
}

# Mean arrival of the slices' registers behind their clock pin, from the slice's layout.
proc slice_internal {corner} {
  set file $::env(SLICE_ARRIVAL_[string toupper $corner])
  set text [read [set channel [open $file]]][close $channel]
  if {![regexp -line {^clk ([-0-9.]+)$} $text -> arrival]} {
    error "clock balance: $file gives no mean arrival of clk"
  }
  return $arrival
}

proc slice_clock_pins {} {
  global SLICE_MASTER
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $SLICE_MASTER} {
      lappend pins [$inst getName]/clk
    }
  }
  return $pins
}

proc slices_mean {corner} {
  set internal [slice_internal $corner]
  mean_of [lmap pin_name [slice_clock_pins] {expr {[corner_arrival $pin_name $corner] + $internal}}]
}

# The trees aim at the slices' mean. Until release 1.3 they aimed 5.0 ps (slow) and 6.0 ps
# (fast) before it, which made up for the router's own extraction reading the top's trunk and
# trees faster than sign-off's does (commit 664f96d). The stages now extract as sign-off does
# (flow/extract.tcl), and with that offset kept the flat check read the top's registers 7.3 ps
# before the chip's mean at the slow corner and its setup at 18.1 ps (run hold_rework).
proc balance_target {{corner slow}} {
  slices_mean $corner
}

# The registers behind a tap, through the buffers and clock gates of its tree.
proc tap_registers {tap} {
  set registers {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

proc clock_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_tap [$inst getName]]} {
      dict set taps [string range [$inst getName] 0 end-4] [list $inst [tap_registers $inst]]
    }
  }
  return $taps
}

# The delay buffers ahead of a tap, nearest the tap first.
proc tap_chain {tap} {
  global DELAY_BUFFER
  set chain {}
  set driver [[[$tap findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $DELAY_BUFFER
         && [string match *_delay* [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $chain
}

# Adds or removes delay buffers ahead of each tap, in rounds, until every tree lies within
# half a step of the target. The parasitics are refreshed by the given command. A chain
# keeps at least `keep` of its buffers, so that on a routed database the wire that feeds
# it is left as routed.
proc balance_taps {estimate rounds {keep 0}} {
  global DELAY_BUFFER DELAY_STEP
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taps [clock_taps]

  # The taps, their chains and the trunk nets that feed them are kept from repair, and let
  # go while the chains change.
  set kept_nets {}
  dict for {name entry} $taps {
    set tap [lindex $entry 0]
    set chain [tap_chain $tap]
    set feed [expr {[llength $chain] ? [lindex $chain end] : $tap}]
    lappend kept_nets [[[$feed findITerm A] getNet] getName]
    foreach cell [concat [list $tap] $chain] {
      unset_dont_touch [$cell getName]
    }
  }
  unset_dont_touch $kept_nets

  for {set round 0} {$round < $rounds} {incr round} {
    {*}$estimate
    set target [balance_target]
    set changed 0
    dict for {name entry} $taps {
      lassign $entry tap registers
      set mean [mean_of [lmap register $registers {corner_arrival $register/CLK slow}]]
      set count [expr {int(round(($target - $mean) / $DELAY_STEP))}]
      puts [format "clock balance: round %d, %s arrives %.1f ps against %.1f, %+d delay buffers" $round $name $mean $target $count]
      set tap_name [$tap getName]
      lassign [$tap getLocation] tap_x tap_y
      for {} {$count > 0} {incr count -1} {
        set links [llength [tap_chain $tap]]
        set x [expr {($tap_x + ($links + 2) * [[$tap getMaster] getWidth]) / double($dbu)}]
        insert_buffer -buffer_cell $DELAY_BUFFER -load_pins [get_pins $tap_name/A] \
          -location [list $x [expr {$tap_y / double($dbu)}]] -buffer_name ${name}_delay -net_name ${name}_delay_net
        set changed 1
      }
      for {} {$count < 0 && [llength [set chain [tap_chain $tap]]] > $keep} {incr count} {
        set buffer [lindex $chain 0]
        set output [[$buffer findITerm Y] getNet]
        [$tap findITerm A] connect [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        set changed 1
      }
    }
    if {!$changed} break
    detailed_placement
  }
  trim_taps $estimate $taps
  dict for {name entry} $taps {
    foreach cell [concat [list [lindex $entry 0]] [tap_chain [lindex $entry 0]]] {
      set_dont_touch [$cell getName]
    }
  }
  set_dont_touch $kept_nets
}

# Sizes each tap so that its registers' mean lies nearest the aim at both corners,
# taking the larger of the two differences.
proc trim_taps {estimate taps} {
  global TAP_MASTERS
  set db [ord::get_db]
  {*}$estimate
  set targets [list [balance_target slow] [balance_target fast]]
  dict for {name entry} $taps {
    lassign $entry tap registers
    set best {}
    foreach master_name $TAP_MASTERS {
      $tap swapMaster [$db findMaster $master_name]
      {*}$estimate
      set misses {}
      foreach corner {slow fast} target $targets {
        lappend misses [expr {[mean_of [lmap register $registers {corner_arrival $register/CLK $corner}]] - $target}]
      }
      set cost [tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $master_name {*}$misses]
      }
    }
    lassign $best cost master_name slow_miss fast_miss
    $tap swapMaster [$db findMaster $master_name]
    puts [format "clock balance: %s tap %s, %+.1f ps slow, %+.1f ps fast" $name $master_name $slow_miss $fast_miss]
  }
  detailed_placement
}

# Mean arrival of the top's registers at one corner, and how far it lies after the slices'.
proc top_mean {corner} {
  set arrivals {}
  dict for {name entry} [clock_taps] {
    foreach register [lindex $entry 1] {
      lappend arrivals [corner_arrival $register/CLK $corner]
    }
  }
  mean_of $arrivals
}

proc top_less_slices {corner} {
  expr {[top_mean $corner] - [slices_mean $corner]}
}

proc report_arrivals {} {
  set sums {slow 0.0 fast 0.0}
  set count 0
  dict for {name entry} [clock_taps] {
    lassign $entry tap registers
    set means {}
    foreach corner {slow fast} {
      set arrivals [lmap register $registers {corner_arrival $register/CLK $corner}]
      dict set sums $corner [expr {[dict get $sums $corner] + [tcl::mathop::+ {*}$arrivals]}]
      lappend means [mean_of $arrivals]
    }
    incr count [llength $registers]
    set late [lmap register $registers {late_arrival $register/CLK}]
    puts [format "clock tree: %-12s tap %6.1f ps, %2d delay buffers, %4d registers, late from %6.1f to %6.1f, mean %6.1f ps slow, %6.1f ps fast" \
      $name [late_arrival [$tap getName]/A] [llength [tap_chain $tap]] [llength $registers] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] {*}$means]
  }
  foreach pin_name [slice_clock_pins] {
    puts [format "clock tree: %-12s clock pin %6.1f ps" [lindex [split $pin_name /] 0] [late_arrival $pin_name]]
  }
  foreach corner {slow fast} {
    set top [expr {[dict get $sums $corner] / $count}]
    set slices [slices_mean $corner]
    set aim [balance_target $corner]
    puts [format "clock tree: mean arrival at the %s corner, top %.1f ps over %d registers, slices %.1f ps, top less slices %+.1f ps, top less aim %+.1f ps" \
      $corner $top $count $slices [expr {$top - $slices}] [expr {$top - $aim}]]
  }
}
