# Hand-off views of are_top as integration reads them: its LEF and one corner's Liberty in a
# plain session, timed at the ports against the specification's budgets

set corner $::env(VIEW_CORNER)
set work $::env(VIEW_WORK)
set failures {}

# The delivered SDC must read without the sign-off command's procedures.
set channel [open $::env(VIEW_SDC)]
set sdc_text [read $channel]
close $channel
foreach word {/signoff/ at_mean_arrival mean_clock_arrival} {
  if {[string first $word $sdc_text] >= 0} {
    lappend failures "the SDC still names $word"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
foreach lib $::env(VIEW_CELL_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW_LIBERTY)

# LEF pins against Liberty pins
set master [[ord::get_db] findMaster are_top]
if {$master eq "NULL"} {
  error "check_views: $::env(VIEW_LEF) has no macro are_top"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set lib_pins {}
foreach pin [get_lib_pins */are_top/*] {
  set name [get_full_name $pin]
  if {![regexp {\[} $name] && [llength [get_lib_pins -quiet */are_top/$name\[*\]]]} continue
  lappend lib_pins $name
}
set missing_in_lib [lmap name [dict keys $lef_pins] {expr {$name in $lib_pins ? [continue] : $name}}]
set missing_in_lef [lmap name $lib_pins {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
if {[llength $missing_in_lib]} {
  lappend failures "[llength $missing_in_lib] LEF pins have no Liberty pin, such as [lindex $missing_in_lib 0]"
}
if {[llength $missing_in_lef]} {
  lappend failures "[llength $missing_in_lef] Liberty pins have no LEF pin, such as [lindex $missing_in_lef 0]"
}

# wrapper with the block's own ports
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set names [lsort [dict keys $buses]]
set channel [open $work/are_top_check.v w]
puts $channel "module are_top_check ([join $names {, }]);"
foreach name $names {
  set bits [dict get $buses $name]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $channel "  [dict get $directions $name] $range$name;"
}
puts $channel "  are_top u_top ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $work/are_top_check.v
link_design are_top_check

# delivered constraints of this corner
# The clock is propagated, so that the view's own clock tree path counts.
set ::sdc_corner $corner
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {![info exists clk_arrival]} {
  error "check_views: the SDC states no clock arrival"
}

# The outside launches and captures at the mean clock arrival, and takes its budget.
set interfaces {
  ingress {
    in {s*_in_valid s*_in_data[*] s*_in_last}
    out {s*_in_ready}
  }
  egress {
    in {s*_out_ready}
    out {s*_out_valid s*_out_data[*] s*_out_first s*_out_last s*_out_verdict[*]}
  }
  configuration {
    in {cfg_valid cfg_data[*] cfg_last cfg_rsp_ready}
    out {cfg_ready cfg_rsp_valid cfg_rsp_data[*] cfg_rsp_last}
  }
  nack {
    in {nack_ready}
    out {nack_valid nack_slice[*] nack_job[*] nack_epoch[*] nack_psn[*] nack_rank[*] nack_cause[*]}
  }
}
set budgets $::env(VIEW_BUDGETS)

# Bits 55 to 43 of a configuration command are ignored, so they drive nothing and have no arc.
set ignored [lmap bit {43 44 45 46 47 48 49 50 51 52 53 54 55} {string cat cfg_data\[$bit\]}]
dict for {interface groups} $interfaces {
  set budget [dict get $budgets $interface]
  dict for {direction patterns} $groups {
    set ports {}
    foreach port [get_ports *] {
      foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] [get_full_name $port]]} {
          lappend ports $port
          break
        }
      }
    }
    dict set found $interface $direction $ports
    if {![llength $ports]} continue
    if {$direction eq "in"} {
      set_input_delay -clock clk -max [expr {$clk_arrival + $budget}] $ports
      set_input_delay -clock clk -min $clk_arrival $ports
    } else {
      set_output_delay -clock clk -max [expr {$budget - $clk_arrival}] $ports
      set_output_delay -clock clk -min [expr {-$clk_arrival}] $ports
    }
  }
}

# port timing
# An input's latest arrival and an output's arrival count from the clock edge at the clk
# pin; the outside's share is the budget plus the worst slack.
puts [format "check_views: are_top at the %s corner, clk arrives at the registers %.1f ps after the pin" $corner $clk_arrival]
puts [format "%-14s %-4s %6s %7s %12s %12s %10s %10s  %s" interface dir ports budget "at pin" outside setup hold "worst port"]
dict for {interface groups} $interfaces {
  set budget [dict get $budgets $interface]
  foreach direction {in out} {
    set ports [dict get $found $interface $direction]
    if {![llength $ports]} {
      lappend failures "$interface has no $direction port"
      continue
    }
    set setup ""
    set hold ""
    set unconstrained {}
    foreach port $ports {
      set max [get_property $port slack_max]
      set min [get_property $port slack_min]
      if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e20 || abs($min) > 1e20} {
        if {[get_full_name $port] ni $ignored} {
          lappend unconstrained [get_full_name $port]
        }
        continue
      }
      if {$setup eq "" || $max < $setup} {
        set setup $max
        set worst $port
      }
      if {$hold eq "" || $min < $hold} {
        set hold $min
      }
    }
    if {[llength $unconstrained]} {
      lappend failures "[llength $unconstrained] $interface ports have no setup or hold arc, such as [lindex $unconstrained 0]"
    }
    if {$setup eq ""} continue

    # latest input arrival, or output arrival, at the pin
    if {$direction eq "in"} {
      set path [lindex [find_timing_paths -from $worst -path_delay max] 0]
      set time [expr {[$path data_required_time] * 1e12}]
    } else {
      set path [lindex [find_timing_paths -to $worst -path_delay max] 0]
      set time [expr {[$path data_arrival_time] * 1e12}]
    }
    puts [format "%-14s %-4s %6d %7.0f %12.1f %12.1f %10.1f %10.1f  %s" $interface $direction [llength $ports] \
      $budget $time [expr {$budget + $setup}] $setup $hold [get_full_name $worst]]
    if {$setup < 0 || $hold < 0} {
      lappend failures [format "%s %s: setup %.1f ps, hold %.1f ps" $interface $direction $setup $hold]
    }
    if {$direction eq "in"} {
      report_checks -from $worst -path_delay max -format full > $work/$interface.$direction.txt
    } else {
      report_checks -to $worst -path_delay max -format full > $work/$interface.$direction.txt
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "check_views: $failure"
  }
  puts "FAIL [lindex $failures 0]"
  exit 1
}
puts "PASS every interface of are_top within its budget at the $corner corner"
