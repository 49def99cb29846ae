# Share of SLVT cells on each level's netlist and over the chip
#   tclsh scripts/slvt_share.tcl LIMIT_PCT LEVEL NETLIST COPIES [LEVEL NETLIST COPIES ...]
# COPIES is how often the level stands in the chip (8 for the slice).

lassign $argv limit
set levels [lrange $argv 1 end]
if {![string is double -strict $limit] || ![llength $levels] || [llength $levels] % 3} {
  puts "FAIL usage: slvt_share.tcl LIMIT_PCT LEVEL NETLIST COPIES ..."
  exit 1
}

# Taps, fill and decap have no Vt choice and are not counted.
set chip_cells 0
set chip_slvt 0
set words {}
set failed 0
foreach {level netlist copies} $levels {
  if {![file readable $netlist]} {
    puts "FAIL no netlist for $level ($netlist)"
    exit 1
  }
  set cells 0
  set slvt 0
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s} $line -> base flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  close $channel
  if {!$cells} {
    puts "FAIL no kit cell in $netlist"
    exit 1
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "slvt_share: %s %d of %d cells SLVT, %.1f%% (limit %.0f%%)" $level $slvt $cells $share $limit]
  lappend words [format "%s %.1f%%" $level $share]
  if {$share > $limit} {
    incr failed
  }
  incr chip_cells [expr {$copies * $cells}]
  incr chip_slvt [expr {$copies * $slvt}]
}

set chip_share [expr {100.0 * $chip_slvt / $chip_cells}]
puts [format "slvt_share: chip %d of %d cells SLVT, %.1f%%" $chip_slvt $chip_cells $chip_share]
lappend words [format "chip %.1f%%" $chip_share]
if {$chip_share > $limit} {
  incr failed
}
if {$failed} {
  puts "FAIL [join $words {, }] (limit $limit%)"
  exit 1
}
puts "PASS [join $words {, }] (limit $limit%)"
