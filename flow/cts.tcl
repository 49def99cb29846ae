# Clock tree, memory clock branch and timing repair at the slow and fast corners

set checkpoint 7_place
source flow/load_corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# The platform prices clock wire at 51 ohm/um. The trunks are routed on M5 (19 ohm/um),
# and the tree is sized for that.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# memories off the register tree
# The tree builder would balance the memories' clock pins with the registers. They are
# taken off here and get their own earlier branch once the register tree stands.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend memory_pins $pin
    $pin disconnect
  }
}

# register tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers {*}$::env(CTS_ARGS)
report_cts

# Port budgets follow the mean clock arrival once the tree stands, so the constraints are
# read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# memory clock branch
# Each memory gets a buffer beside its clock pin, hung on the tree net that brings its
# clock closest to MEMORY_CLOCK_LEAD before the mean register arrival at the slow corner.
# The memories need 55 ps of hold at their inputs, most of which the lead pays, and their
# read paths gain the same time.
set MEMORY_CLOCK_LEAD 45
set MEMORY_CLOCK_BUFFER BUFx6f_ASAP7_75t_L
set MEMORY_BRANCH_REACH 80

set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean_arrival - $MEMORY_CLOCK_LEAD}]
puts [format "memory clock branch: mean register arrival %.1f ps, target %.1f ps" $mean_arrival $target]

set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend tree_nets [list $net [$iterm getInst]]
    }
  }
}

set buffer_master [[ord::get_db] findMaster $MEMORY_CLOCK_BUFFER]
foreach pin $memory_pins {
  set memory [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set name [string trim [regsub -all {[^A-Za-z0-9]+} [$memory getName] _] _]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth]}] [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_clock]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  set input [$buffer findITerm A]

  set best {}
  foreach candidate $tree_nets {
    lassign $candidate net driver
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $MEMORY_BRANCH_REACH} continue
    $input connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$memory getName]/clk] arrival_max_rise]
    $input disconnect
    set error [expr {abs($arrival - $target)}]
    if {![llength $best] || $error < [lindex $best 0]} {
      set best [list $error $net $arrival]
    }
  }
  if {![llength $best]} {
    error "memory clock branch: no tree net within $MEMORY_BRANCH_REACH um of [$memory getName]"
  }
  lassign $best error net arrival
  $input connect $net
  puts [format "memory clock branch: %s on %s, %.1f ps" [$memory getName] [$net getName] $arrival]
}
detailed_placement
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# timing repair
# scan_en is held in both sign-off modes. It is freed here so that the shift paths from
# each flop to the next one's scan input get hold repair, and it is timed from the mean
# clock arrival like the other ports.
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
set_input_delay {*}[at_mean_arrival clk] $SCAN_ENABLE_DELAY [get_ports $SCAN_ENABLE_PORT]
estimate_parasitics -placement
repair_timing -setup
# The ingress inputs are left to the ECO stage (hold_margins.tcl).
source $::env(LEVEL_DIR)/hold_margins.tcl
set_false_path -hold -from [get_ports $INGRESS_INPUTS]
repair_timing -hold -hold_margin 10
unset_path_exceptions -hold -from [get_ports $INGRESS_INPUTS]
detailed_placement
check_placement -verbose
global_connect

# reports
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
file mkdir $reports
report_design_area
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

# cells by class
set classes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set class memories
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set class registers
  } elseif {[regexp {^ICG} $master]} {
    set class "clock gates"
  } elseif {[regexp {^clkbuf|_clock_buffer$} $name]} {
    set class "clock buffers"
  } elseif {[regexp {^hold} $name]} {
    set class "hold buffers"
  } elseif {[regexp {^(input|output)} $name]} {
    set class "port buffers"
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    set class "taps and fill"
  } else {
    set class logic
  }
  dict incr classes $class
}
dict for {class count} $classes {
  puts [format "cells: %-14s %6d" $class $count]
}

# scan_en fanout
# The enable must reach its 6,445 flops through a buffer tree, not as one net.
set enable_cells 0
set enable_pins 0
set enable_fanout 0
set enabled {}
set nets [list [[$block findBTerm $SCAN_ENABLE_PORT] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      incr enable_cells
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enable_pins
      dict set enabled [$inst getName] 1
    }
  }
  set enable_fanout [expr {max($enable_fanout, $loads)}]
}
puts "scan_en: $enable_cells buffers and inverters, $enable_pins SE pins, largest fanout $enable_fanout"
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $enabled [$inst getName]]} {
    set net [[$inst findITerm SE] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        puts "scan_en: [$inst getName] takes SE from [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
      }
    }
  }
}
if {$enable_pins < [dict get $classes registers] || $enable_fanout > $SCAN_ENABLE_MAX_FANOUT} {
  error "scan_en reaches its flops through no proper buffer tree"
}

save_checkpoint 8_cts
