# Flat timing of the chip through the slice hierarchy, from each level's final netlist and parasitics
#   make check-flat-timing, with FLAT_TOP and FLAT_SLICE the levels' sign-off folders
# It reads each level's layout/final.v and parasitics/SS.spef and FF.spef from its folder.

set folders [list are_top $::env(FLAT_TOP) are_slice $::env(FLAT_SLICE)]
set corners {slow SS fast FF}
set insertion_limit 595.0
set spread_limit 100.0

# inputs
# Every level needs its final netlist and a SPEF for each corner. Without them the run
# stops here, so that a missing extraction never reads as met timing.
set missing {}
set unextracted {}
foreach {level folder} $folders {
  if {![file readable $folder/layout/final.v]} {
    lappend missing "no final netlist for $level ($folder/layout/final.v)"
  }
  foreach {corner name} $corners {
    if {![file readable $folder/parasitics/$name.spef]} {
      lappend missing "no SPEF for $level at the $corner corner ($folder/parasitics/$name.spef)"
      lappend unextracted $level
    }
  }
}
if {[llength $missing]} {
  foreach line $missing {
    puts "flat_timing: $line"
  }
  if {[llength $unextracted]} {
    puts "FAIL no SPEF for [join [lsort -unique -decreasing $unextracted] { and }]"
  } else {
    puts "FAIL [lindex $missing 0]"
  }
  exit 1
}

# libraries and netlists
define_corners {*}[dict keys $corners]
foreach lib [concat $::env(SS_LIBS) $::env(MEMORY_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MEMORY_LIBS)] {
  read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MEMORY_LEFS)] {
  read_lef $lef
}
read_verilog [dict get $folders are_slice]/layout/final.v
read_verilog [dict get $folders are_top]/layout/final.v
link_design -hier are_top

# parasitics
set slices {}
set channel [open [dict get $folders are_top]/layout/final.v]
foreach {line name} [regexp -all -inline -line {^\s*are_slice\s+(\S+)\s*\(} [read $channel]] {
  lappend slices $name
}
close $channel
if {![llength $slices]} {
  puts "FAIL no slice instance in the top netlist"
  exit 1
}
foreach {corner name} $corners {
  read_spef -corner $corner [dict get $folders are_top]/parasitics/$name.spef
  foreach slice $slices {
    read_spef -corner $corner -path $slice [dict get $folders are_slice]/parasitics/$name.spef
  }
}

# constraints
# The top's constraints with the tree built, so that clocks are propagated and the port
# budgets count from the mean arrival. The slices' SRAMs keep the 10% derate of the slice
# constraints, which the top's constraints have no cell to name for.
set clock_tree_built 1
read_sdc constraints/are_top.func.sdc
set_propagated_clock [all_clocks]
set sram_cells [get_lib_cells -quiet */fakeram7_*]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  set_timing_derate -early 1.10 -cell_check $sram_cells
  set_timing_derate -late 1.10 -cell_check $sram_cells
}

# annotation
# A slice SPEF that missed its instances leaves most drivers bare. Outputs that drive no wire
# are normal, so up to 1% of the cells may go unannotated.
set failures {}
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  set bare [sta::network_leaf_instance_count]
}
set allowed [expr {[sta::network_leaf_instance_count] / 100}]
if {$bare > $allowed} {
  lappend failures "$bare drivers without parasitics, more than $allowed"
}

# slack
proc worst_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

foreach {corner name} $corners {
  foreach {side check} {max setup min hold} {
    set slack [worst_slack $corner $side]
    if {$slack eq ""} {
      lappend failures "no $check path at the $corner corner"
      continue
    }
    puts [format "flat_timing: %s WNS at the %s corner %.1f ps" $check $corner $slack]
    dict set figures ${check}_$corner $slack
    if {$slack < 0} {
      lappend failures [format "%s WNS %.1f ps at the %s corner" $check $slack $corner]
    }
  }
}

# worst paths
foreach {corner name} $corners {
  foreach side {max min} {
    puts "flat_timing: worst [expr {$side eq {max} ? {setup} : {hold}}] endpoints at the $corner corner"
    report_checks -path_delay $side -scenes $corner -group_path_count 10 -format end
    report_checks -path_delay $side -scenes $corner -format full_clock_expanded -fields {fanout} -digits 1
  }
}

# mean arrival of the top's registers and the slices'
# Port budgets count from a mean clock arrival, midway between early and late at each
# corner. Sign-off takes the top's own registers, this check every register of the chip, so
# the two means are printed side by side, with the derates and without them.
proc arrival_means {corner slices} {
  set sums {top 0.0 slices 0.0}
  set counts {top 0 slices 0}
  set head "(clk ^) r "
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} continue
    set part [expr {[lindex [split [get_full_name $pin] /] 0] in $slices ? "slices" : "top"}]
    dict set sums $part [expr {[dict get $sums $part] + ($early + $late) / 2}]
    dict incr counts $part
  }
  set means {}
  foreach part {top slices} {
    if {![dict get $counts $part]} {
      return ""
    }
    lappend means [expr {[dict get $sums $part] / [dict get $counts $part]}] [dict get $counts $part]
  }
  set total [expr {[dict get $counts top] + [dict get $counts slices]}]
  lappend means [expr {([dict get $sums top] + [dict get $sums slices]) / $total}]
  return $means
}

proc report_means {label slices} {
  global corners failures
  foreach {corner name} $corners {
    set means [arrival_means $corner $slices]
    if {$means eq ""} {
      lappend failures "no mean arrival at the $corner corner $label"
      continue
    }
    lassign $means top top_count slice slice_count chip
    puts [format "flat_timing: mean arrival %s at the %s corner: top %.1f ps (%d registers), slices %.1f ps (%d), chip %.1f ps, top less chip %+.1f ps" \
      $label $corner $top $top_count $slice $slice_count $chip [expr {$top - $chip}]]
  }
}

# clock arrival
# Insertion is the late arrival at the slow corner from the clock port to each register's
# clock pin. Macros are left out, since the SRAM clock pins sit on an early branch on purpose.
proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set start [late_arrival $source]
  set arrivals {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals [list [expr {$arrival - $start}] [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    lappend failures "no register clock pin reached by $name"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set spread [expr {$latest - $earliest}]
  puts [format "flat_timing: %s insertion %.1f ps at %s (limit %.0f), earliest %.1f ps at %s, spread %.1f ps (limit %.0f) over %d registers" \
    $name $latest $latest_pin $insertion_limit $earliest $earliest_pin $spread $spread_limit [llength $arrivals]]
  dict set figures insertion_$name $latest
  dict set figures spread_$name $spread
  if {$latest > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps over %.0f" $name $latest $insertion_limit]
  }
  if {$spread > $spread_limit} {
    lappend failures [format "%s spread %.1f ps over %.0f" $name $spread $spread_limit]
  }
}

report_means "with derate" $slices
unset_timing_derate
report_means "without derate" $slices

# result
set words {}
foreach {key format} {
  setup_slow "setup %.1f ps slow" setup_fast "%.1f ps fast" hold_slow "hold %.1f ps slow" hold_fast "%.1f ps fast"
  insertion_clk "clk insertion %.1f ps" spread_clk "spread %.1f ps"
} {
  if {[info exists figures] && [dict exists $figures $key]} {
    lappend words [format $format [dict get $figures $key]]
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "flat_timing: $failure"
  }
  puts "FAIL [join $words {, }]"
  exit 1
}
puts "PASS [join $words {, }]"
