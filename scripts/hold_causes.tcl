# The hold class of a level sorted by cause, with the hold that each cell's paths keep
# A report for the documents and run records, not a check.
#   HOLD_DB      a checkpoint of the level (its folder holds the level's other checkpoints)
#   HOLD_SPEF    parasitics to read for both corners, or "placement" for the placement estimates
#   HOLD_MARGINS optional: a file of margins in place of the level's hold_margins.tcl
#   LEVEL_DIR, SETTINGS, SDC and the rest as for a stage of that level
#
# Every cell of the hold class (the kit's HB delay cells, and buffers that hold repair names
# hold* or the port padding port_hold*) is traced through buffers to where its path starts
# and ends, and to the bus of ports it serves. For each one the report reads, at both
# corners, the worst hold slack of the paths through its output and its own delay, and
# compares them with the margin that its paths are to keep (hold_cell_margin in
# flow/hold_repair.tcl, from the level's hold_margins.tcl): a cell whose paths keep more slack
# than that margin plus its own delay is surplus, since its paths would meet the margin
# without it.

foreach name {HOLD_DB HOLD_SPEF LEVEL_DIR} {
  if {![info exists ::env($name)]} {
    puts "hold_causes: FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(HOLD_DB)]} {
  puts "hold_causes: FAIL no database $::env(HOLD_DB)"
  exit 1
}
if {$::env(HOLD_SPEF) ne "placement" && ![file readable $::env(HOLD_SPEF)]} {
  puts "hold_causes: FAIL no parasitics $::env(HOLD_SPEF)"
  exit 1
}

# load the checkpoint with both corners, as the level's stages do
set ::clock_tree_built 1
set ::env(RESULTS) [file dirname $::env(HOLD_DB)]
set checkpoint [file rootname [file tail $::env(HOLD_DB)]]
if {[file exists $::env(LEVEL_DIR)/load_corners.tcl]} {
  source $::env(LEVEL_DIR)/load_corners.tcl
} else {
  source flow/load_corners.tcl
}
# HOLD_MARGINS may name another file of margins, such as those of an earlier release.
if {[info exists ::env(HOLD_MARGINS)] && $::env(HOLD_MARGINS) ne ""} {
  source $::env(HOLD_MARGINS)
} else {
  source $::env(LEVEL_DIR)/hold_margins.tcl
}
set_propagated_clock [all_clocks]
if {$::env(HOLD_SPEF) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $::env(HOLD_SPEF)
  read_spef -corner fast $::env(HOLD_SPEF)
}
if {[info commands read_constraints] ne ""} {
  read_constraints
} else {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
# A level whose input margin follows its clock (input_hold_margin, the top's hold_margins.tcl)
# takes it from the layout read here, as its ECO stage does.
if {[info procs input_hold_margin] ne ""} {
  source $::env(LEVEL_DIR)/clock_balance.tcl
  set PORT_HOLD_MARGIN [input_hold_margin]
}

proc is_hold {inst} {
  set master [[$inst getMaster] getName]
  if {[string match HB* $master]} { return 1 }
  expr {[string match BUF* $master] && [string match *hold* [$inst getName]]}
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
      lappend kinds [expr {[[$inst getMaster] getName] eq "are_slice" ? "slice pin" : "memory pin"}]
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
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    return [list "input port" [regsub {\[.*} [$bterm getName] {}]]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {undriven {}} }
  set inst [$driver getInst]
  if {[is_buffer $inst]} { return [source_of [[$inst findITerm A] getNet]] }
  if {[[$inst getMaster] isBlock]} { return {"macro pin" {}} }
  if {[[$inst getMaster] isSequential]} { return {register {}} }
  return {logic {}}
}

# A cell's margin is that of the repair whose paths it serves (hold_cell_margin).
source flow/hold_repair.tcl

set total 0
set surplus 0
set rows {}
set by_bus {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set name [$inst getName]
  set kind [expr {[string match port_hold* $name] ? "port delay cell" :
    ([string match input* $name] ? "port buffer" : "hold repair")}]
  lassign [source_of [[$inst findITerm A] getNet]] from bus
  set to [join [sinks [[$inst findITerm Y] getNet]] " and "]
  set cause "$kind, $from to $to"
  # worst hold slack through the cell and its own delay, each edge on its own
  set out [get_pins $name/Y]
  set edge [get_timing_edges -from [get_pins $name/A] -to $out]
  set keep {}
  set spare {}
  set margin [hold_cell_margin $inst]
  foreach rf {rise fall} {
    set slack [get_property $out slack_min_$rf]
    set delay [get_property $edge delay_min_$rf]
    if {$slack eq "" || $slack > 1e20} continue
    lappend keep [expr {$slack - $margin}]
    lappend spare [expr {$slack - $delay - $margin}]
  }
  if {![llength $keep]} {
    dict lappend rows $cause {}
    continue
  }
  set keep [tcl::mathfunc::min {*}$keep]
  set spare [tcl::mathfunc::min {*}$spare]
  dict lappend rows $cause [list $keep $spare]
  if {$spare > 0} { incr surplus }
  if {$bus ne ""} {
    regsub {^s[0-9]+_} $bus {s<k>_} bus
    dict incr by_bus "$kind, $bus"
  }
}

proc stats {values} {
  if {![llength $values]} { return "     -      -" }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  format "%6.1f %6.1f" [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

puts [format "hold_causes: %d cells of the hold class in %s (%s parasitics); margins %.1f ps for hold repair, %.1f ps on the padded inputs' paths" \
  $total [$block getName] [file tail $::env(HOLD_SPEF)] $ECO_HOLD_MARGIN $PORT_HOLD_MARGIN]
puts "hold_causes:  cells  untimed  above margin (mean, max)  surplus (largest)  cause"
set counted {}
foreach {cause entries} $rows {
  lappend counted [list [llength $entries] $cause $entries]
}
foreach row [lsort -integer -decreasing -index 0 $counted] {
  lassign $row count cause entries
  set timed [lsearch -all -inline -not -exact $entries {}]
  set keeps [lmap entry $timed {lindex $entry 0}]
  set spares [lmap entry $timed {lindex $entry 1}]
  set spare [llength [lsearch -all -inline -regexp [lmap value $spares {expr {$value > 0}}] 1]]
  set largest [expr {[llength $spares] ? [format %.1f [tcl::mathfunc::max {*}$spares]] : "-"}]
  puts [format "hold_causes: %6d  %7d  %s ps %8d (%5s ps)  %s" $count [expr {$count - [llength $timed]}] [stats $keeps] $spare $largest $cause]
}
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_bus] {
  puts [format "hold_causes: %6d   from the ports %s" $count $key]
}
set all_spares {}
foreach {cause entries} $rows {
  foreach entry $entries {
    if {[llength $entry]} { lappend all_spares [lindex $entry 1] }
  }
}
set over_one [llength [lsearch -all -inline -regexp [lmap value $all_spares {expr {$value > 1.0}}] 1]]
puts [format "hold_causes: %d surplus cells (their paths keep more hold than the margin plus the cell's own delay), %d of them by over 1 ps, the largest by %.1f ps" \
  $surplus $over_one [expr {[llength $all_spares] ? max(0.0, [tcl::mathfunc::max {*}$all_spares]) : 0.0}]]

# ingress data ports: their hold slack at this stage
set ports [get_ports -quiet {s*_in_data[*] in_data[*]}]
if {[llength $ports]} {
  set slacks {}
  foreach port $ports {
    set slack [get_property $port slack_min]
    if {$slack ne "" && $slack < 1e20} { lappend slacks $slack }
  }
  set sorted [lsort -real $slacks]
  set sum 0.0
  foreach slack $slacks { set sum [expr {$sum + $slack}] }
  puts [format "hold_causes: ingress data ports: %d of %d timed, hold slack worst %.1f ps, median %.1f ps, mean %.1f ps, best %.1f ps" \
    [llength $slacks] [llength $ports] [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] \
    [expr {$sum / max(1, [llength $slacks])}] [lindex $sorted end]]
}
