# Static IR drop of slice and top added up for each supply net, against the chip's share of the supply
#   tclsh scripts/ir_sum.tcl LIMIT_PCT SLICE_SIGNOFF_FOLDER TOP_SIGNOFF_FOLDER

package require json

lassign $argv limit slice_folder top_folder
if {![string is double -strict $limit] || $top_folder eq ""} {
  puts "FAIL usage: ir_sum.tcl LIMIT_PCT SLICE_FOLDER TOP_FOLDER"
  exit 1
}

# Drop of each supply net in percent, from the items drop/NET of the sign-off report's ir
# check. The report's figure ir_drop_pct, the worst net, stands in for every net where the
# items are missing.
proc drops {level folder} {
  set path $folder/report.json
  if {![file readable $path]} {
    puts "FAIL no sign-off report for $level ($path)"
    exit 1
  }
  set channel [open $path]
  set report [json::json2dict [read $channel]]
  close $channel

  set found {}
  if {[dict exists $report checks ir items]} {
    foreach item [dict get $report checks ir items] {
      if {[regexp {^drop/(.+)$} [dict get $item name] -> net]
          && [regexp {^\s*([-+0-9.eE]+)\s*%} [dict get $item text] -> value]} {
        dict set found $net $value
      }
    }
  }
  if {![dict size $found] && [dict exists $report figures ir_drop_pct]} {
    set value [dict get $report figures ir_drop_pct]
    if {[dict exists $value value]} {
      set value [dict get $value value]
    }
    if {[string is double -strict $value]} {
      dict set found * $value
    }
  }
  if {![dict size $found]} {
    puts "FAIL no ir_drop_pct for $level in $path"
    exit 1
  }
  return $found
}

set slice [drops are_slice $slice_folder]
set top [drops are_top $top_folder]

set nets [lsort -unique [concat [dict keys $slice] [dict keys $top]]]
if {[llength $nets] > 1 && "*" in $nets} {
  set nets [lsearch -all -inline -not -exact $nets *]
}
set worst 0.0
set words {}
foreach net $nets {
  foreach level {slice top} {
    set value [expr {[dict exists [set $level] $net] ? [dict get [set $level] $net]
                   : [dict exists [set $level] *] ? [dict get [set $level] *] : ""}]
    if {$value eq ""} {
      puts "FAIL no drop of $net for are_$level"
      exit 1
    }
    set part($level) $value
  }
  set sum [expr {$part(slice) + $part(top)}]
  set name [expr {$net eq "*" ? "worst rail" : $net}]
  puts [format "ir_sum: %s %.2f%% in the slice + %.2f%% in the top = %.2f%% (limit %.1f%%)" \
    $name $part(slice) $part(top) $sum $limit]
  lappend words [format "%s %.2f%%" $name $sum]
  set worst [expr {max($worst, $sum)}]
}

if {$worst > $limit} {
  puts "FAIL [join $words {, }] (limit $limit%)"
  exit 1
}
puts "PASS [join $words {, }] (limit $limit%)"
