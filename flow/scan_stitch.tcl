# Scan stitch by location

set checkpoint 5_global_place
source flow/load.tcl

set block [ord::get_db_block]

# The flops are cut into SCAN_CHAINS bands of equal count from west to east. Each chain
# climbs the western half of its band and comes back down the eastern half, so that it
# starts and ends near the scan pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set first [expr {$chain * $count / $SCAN_CHAINS}]
  set last [expr {($chain + 1) * $count / $SCAN_CHAINS - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set up [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $band $half end]]

  set scan_in [$block findBTerm "$SCAN_IN_PORT\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$SCAN_IN_PORT\[$chain\]"]
    $scan_in connect $net
  }
  foreach entry [concat $up $down] {
    set flop [lindex $entry 0]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # scan_out is tied low in the RTL: the tie is cut away and the last flop drives the
  # port, through the port buffer where there is one.
  set scan_out [$block findBTerm "$SCAN_OUT_PORT\[$chain\]"]
  set port_net [$scan_out getNet]
  set buffer "NULL"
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
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads && ![llength [$tie_net getBTerms]]} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  puts "scan stitch: chain $chain, [llength $band] flops"
}

save_checkpoint 6_scan_stitch
