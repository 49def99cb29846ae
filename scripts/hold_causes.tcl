# The top's hold buffers sorted by cause: for every cell of the hold class (the kit's HB
# delay cells, and buffers that hold repair names hold*), where its path comes from and goes
# to, through buffers, and which bus of ports it serves. A report for the documents, not a
# check. HOLD_DB: the routed database.

if {![info exists ::env(HOLD_DB)] || ![file exists $::env(HOLD_DB)]} {
  puts "hold_causes: FAIL no database"
  exit 1
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  set master [[$inst getMaster] getName]
  if {[string match HB* $master]} { return 1 }
  expr {[string match BUF* $master] && [string match hold* [$inst getName]]}
}
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}
# The kinds of pin that a net reaches through buffers.
proc sinks {net} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend kinds {*}[sinks $out] }
    } elseif {[[$inst getMaster] isBlock]} {
      lappend kinds "slice pin"
    } elseif {[[$inst getMaster] isSequential]} {
      lappend kinds "register [[$iterm getMTerm] getName]"
    } else {
      lappend kinds logic
    }
  }
  foreach bterm [$net getBTerms] { lappend kinds "output port" }
  lsort -unique $kinds
}
# Where a net comes from through buffers, and the bus of the port if it is one.
proc source {net} {
  foreach bterm [$net getBTerms] {
    return [list "input port" [regsub {\[.*} [$bterm getName] {}]]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {undriven {}} }
  set inst [$driver getInst]
  if {[is_buffer $inst]} { return [source [[$inst findITerm A] getNet]] }
  if {[[$inst getMaster] isBlock]} { return {"slice pin" {}} }
  if {[[$inst getMaster] isSequential]} { return {register {}} }
  return {logic {}}
}

set total 0
set by_path {}
set by_bus {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set kind [expr {[string match port_hold* [$inst getName]] ? "port delay cell" : "hold repair"}]
  lassign [source [[$inst findITerm A] getNet]] from bus
  set to [join [sinks [[$inst findITerm Y] getNet]] " and "]
  dict incr by_path "$kind, $from to $to"
  if {$bus ne ""} {
    regsub {^s[0-9]+_} $bus {s<k>_} bus
    dict incr by_bus "$kind, $bus"
  }
}
puts "hold_causes: $total cells of the hold class"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_path] {
  puts [format "hold_causes: %6d %s" $count $key]
}
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_bus] {
  puts [format "hold_causes: %6d   from the ports %s" $count $key]
}
