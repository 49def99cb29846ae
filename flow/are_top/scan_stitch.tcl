# Scan stitch: SCAN_CHAINS chains by location, each on the clock that SCAN_CHAIN_CLOCKS names

set checkpoint 5_global_place
source flow/load.tcl

set block [ord::get_db_block]

# The driver of a net, through buffers and inverters: a port name, or a cell's instance.
proc source_of {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {none {}}
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [list cell $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {none {}}
}

# The clock port behind a flop, through clock gates and buffers.
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [source_of $net] kind driver
    if {$kind ne "cell"} {
      return $driver
    }
    if {![regexp {^ICG} [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return {}
}

# flops by clock
set flops {}
set clock {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend flops $inst
    set root [clock_of $inst]
    if {$root ni $SCAN_CHAIN_CLOCKS} {
      error "scan stitch: [$inst getName] is clocked by '$root', which no chain takes"
    }
    dict set clock $inst $root
  }
}

# synchronizers
# A first stage takes an asynchronous input or a flop of the other clock. It is stitched
# straight ahead of its second stage, so that its output drives nothing but that stage and
# it never ends a chain.
set second_of {}
foreach flop $flops {
  lassign [source_of [[$flop findITerm D] getNet]] kind driver
  set asynchronous [expr {$kind eq "port" && $driver in $ASYNCHRONOUS_INPUTS}]
  set crossing [expr {$kind eq "cell" && [dict exists $clock $driver] && [dict get $clock $driver] ne [dict get $clock $flop]}]
  if {!$asynchronous && !$crossing} continue
  set second {}
  foreach candidate $flops {
    lassign [source_of [[$candidate findITerm D] getNet]] kind driver
    if {$kind eq "cell" && $driver eq $flop} {
      lappend second $candidate
    }
  }
  if {[llength $second] != 1} {
    error "scan stitch: synchronizer stage [$flop getName] feeds [llength $second] flops, not one"
  }
  dict set second_of $flop [lindex $second 0]
  puts "scan stitch: [$flop getName] goes ahead of [[lindex $second 0] getName]"
}
set first_of {}
dict for {first second} $second_of {
  dict set first_of $second $first
}

# The flops of a band in one loop: out along its long side in one half and back in the other,
# so that the chain starts and ends at the same end.
proc loop_order {band} {
  set xs [lmap entry $band {lindex $entry 1}]
  set ys [lmap entry $band {lindex $entry 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set along [expr {$wide ? 1 : 2}]
  set across [expr {$wide ? 2 : 1}]
  set band [lsort -integer -index $across $band]
  set half [expr {[llength $band] / 2}]
  set out [lsort -integer -index $along [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index $along [lrange $band $half end]]
  lmap entry [concat $out $back] {lindex $entry 0}
}

for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set chain_clock [lindex $SCAN_CHAIN_CLOCKS $chain]
  set peers [lsearch -all -exact $SCAN_CHAIN_CLOCKS $chain_clock]
  set position [lsearch -exact $peers $chain]

  # bands of equal count from west to east among the chains of this clock
  set entries {}
  foreach flop $flops {
    if {[dict get $clock $flop] ne $chain_clock || [dict exists $second_of $flop]} continue
    lassign [$flop getLocation] x y
    lappend entries [list $flop $x $y]
  }
  set entries [lsort -integer -index 1 $entries]
  set count [llength $entries]
  set first [expr {$position * $count / [llength $peers]}]
  set last [expr {($position + 1) * $count / [llength $peers] - 1}]
  set order {}
  foreach flop [loop_order [lrange $entries $first $last]] {
    if {[dict exists $first_of $flop]} {
      lappend order [dict get $first_of $flop]
    }
    lappend order $flop
  }

  set scan_in [$block findBTerm "$SCAN_IN_PORT\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$SCAN_IN_PORT\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # scan_out is tied low in the RTL: the last flop drives the port, through the buffer that
  # synthesis put there, and the tie goes once nothing reads it.
  set scan_out [$block findBTerm "$SCAN_OUT_PORT\[$chain\]"]
  set port_net [$scan_out getNet]
  set buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer ne "NULL"} {
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  } else {
    set tie_net $port_net
    $scan_out disconnect
    $scan_out connect $net
  }
  set tie_loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $tie_loads] && ![llength [$tie_net getBTerms]]} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  puts "scan stitch: chain $chain on $chain_clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

save_checkpoint 6_scan_stitch
