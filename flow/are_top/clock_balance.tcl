# Balance of the top's register trees against the slices, shared by the clock tree and ECO stages

# Every tree of the top's registers aims at the mean arrival of the slices' registers: the
# arrival at the slice's clock pin plus its latest register, from its view, less half of the
# slice's 50 ps skew budget. The slices' out_ready ports bound that from above, since their
# 400 ps budget counts from the mean arrival of the top's registers and the enable's own
# tree inside the slice takes most of the rest; aimed at the slices' latest registers, all
# eight missed setup by 9 to 25 ps. Hold at the ingress ports, which the fast corner
# tightens, is left to hold buffers. A chain of delay buffers ahead of each tap makes up the
# difference. Taps are the cells named *_tap, and their chains the delay buffers in front
# of them.
set SLICE_SKEW 50.0
set DELAY_BUFFER BUFx2_ASAP7_75t_L
set DELAY_STEP 20.0

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc late_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# Latest register of a slice behind its clock pin at the given slew, from the slice's view.
proc slice_insertion {lib_file slew} {
  set text [read [set channel [open $lib_file]]][close $channel]
  set pin_start [string first {pin("clk")} $text]
  set arc [string first {max_clock_tree_path} $text $pin_start]
  if {$pin_start < 0 || $arc < 0 ||
      ![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "clock balance: $lib_file gives no insertion for the clock pin"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "clock balance: $lib_file has no template $template"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set share [expr {($slew - $x0) / ($x1 - $x0)}]
  expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}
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

proc balance_target {} {
  global SLICE_SKEW
  set aims {}
  foreach pin_name [slice_clock_pins] {
    set pin [get_pins $pin_name]
    set slew [get_property $pin slew_max_rise]
    lappend aims [expr {[get_property $pin arrival_max_rise] + [slice_insertion $::env(SLICE_SLOW_LIB) $slew] - $SLICE_SKEW / 2}]
  }
  mean_of $aims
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
      set mean [mean_of [lmap register $registers {late_arrival $register/CLK}]]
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
  dict for {name entry} $taps {
    foreach cell [concat [list [lindex $entry 0]] [tap_chain [lindex $entry 0]]] {
      set_dont_touch [$cell getName]
    }
  }
  set_dont_touch $kept_nets
}

proc report_arrivals {} {
  dict for {name entry} [clock_taps] {
    lassign $entry tap registers
    set arrivals [lmap register $registers {late_arrival $register/CLK}]
    puts [format "clock tree: %-12s tap %6.1f ps, %2d delay buffers, %4d registers from %6.1f to %6.1f, mean %6.1f ps" \
      $name [late_arrival [$tap getName]/A] [llength [tap_chain $tap]] [llength $registers] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_of $arrivals]]
  }
  foreach pin_name [slice_clock_pins] {
    puts [format "clock tree: %-12s clock pin %6.1f ps" [lindex [split $pin_name /] 0] [late_arrival $pin_name]]
  }
}
