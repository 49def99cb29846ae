# Scan chains of a netlist, traced from each scan input port to its scan output
#   CHAIN_NETLISTS="top.v block.v" CHAIN_TOP=are_top CHAIN_FILE=chains.txt CHAIN_WRAPPER=dut.sv \
#   CHAIN_CLOCKS="clk ref_clk" CHAIN_ENABLE=scan_en openroad -exit -no_init scripts/scan_chains.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MEMORY_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SS_LIBS) $::env(MEMORY_LIBS)] {
  read_liberty $lib
}
foreach netlist $::env(CHAIN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHAIN_TOP)

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  puts "scan_chains: $message"
  lappend failures $message
}

# cell roles
# A scan cell has SI and SE inputs and one output, inverting when it is QN. Buffers and
# inverters are told apart by their Liberty function, so a chain may pass through either.
array set role {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists role($name)]} continue
  set role($name) other
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  if {"SI" in $inputs && "SE" in $inputs && [llength $outputs] == 1} {
    set role($name) [list scan [lindex $outputs 0] [string match *N [lindex $outputs 0]]]
    continue
  }
  set cell [get_lib_cells -quiet */$name]
  if {[llength $inputs] != 1 || [llength $outputs] != 1 || ![llength $cell]} continue
  if {[get_property $cell is_buffer]} {
    set role($name) [list pass [lindex $inputs 0] [lindex $outputs 0] 0]
  } elseif {[get_property $cell is_inverter]} {
    set role($name) [list pass [lindex $inputs 0] [lindex $outputs 0] 1]
  }
}

# Chain ends reached from a net through buffers and inverters: {scan INST INVERTED} or
# {port NAME INVERTED}. A flop output also feeds its logic, which is passed over.
proc ends_of {net inverted} {
  global role
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind $role([[$inst getMaster] getName])
    if {[lindex $kind 0] eq "scan" && $pin eq "SI"} {
      lappend found [list scan $inst $inverted]
    } elseif {[lindex $kind 0] eq "pass" && $pin eq [lindex $kind 1]} {
      set next [[$inst findITerm [lindex $kind 2]] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[ends_of $next [expr {$inverted ^ [lindex $kind 3]}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match *scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  return $found
}

# chains
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match *scan_in* [$bterm getName]]} {
    lappend scan_inputs [$bterm getName]
  }
}
set scan_inputs [lsort -dictionary $scan_inputs]
if {![llength $scan_inputs]} {
  fail "no scan input port in $::env(CHAIN_TOP)"
}

set chains {}
array set chained {}
foreach input $scan_inputs {
  set output [string map {scan_in scan_out} $input]
  set net [[$block findBTerm $input] getNet]
  set length 0
  set inverted 0
  set broken ""
  while {1} {
    if {$net eq "NULL"} {
      set broken "stops at an open net after $length cells"
      break
    }
    set ends [ends_of $net $inverted]
    if {[llength $ends] != 1} {
      set broken "has [llength $ends] next cells or ports after $length cells"
      break
    }
    lassign [lindex $ends 0] kind target inverted
    if {$kind eq "port"} {
      if {$target ne $output} {
        set broken "ends at $target"
      }
      break
    }
    set name [$target getName]
    if {[info exists chained($name)]} {
      set broken "reaches $name, which is on chain $chained($name) already"
      break
    }
    set chained($name) $input
    incr length
    set kind $role([[$target getMaster] getName])
    set inverted [expr {$inverted ^ [lindex $kind 2]}]
    set net [[$target findITerm [lindex $kind 1]] getNet]
  }
  if {$broken ne ""} {
    fail "chain $input $broken"
    continue
  }
  lappend chains [list $input $output $length $inverted]
}

# Every scan cell must sit on some chain.
set loose 0
foreach inst [$block getInsts] {
  if {[lindex $role([[$inst getMaster] getName]) 0] eq "scan" && ![info exists chained([$inst getName])]} {
    incr loose
  }
}
if {$loose} {
  fail "$loose scan cells are on no chain"
}

# chain file
set channel [open $::env(CHAIN_FILE) w]
foreach chain $chains {
  puts $channel [join $chain " "]
}
close $channel
set lengths [lsort -integer [lmap chain $chains {lindex $chain 2}]]
puts "scan_chains: [llength $chains] chains, lengths [lindex $lengths 0] to [lindex $lengths end],\
  [llength [lsearch -all -index 3 $chains 1]] inverting"

# wrapper
# It joins every chain end into one vector in the order of the chain file, feeds every
# clock from one shift clock and ties the other inputs low.
set count [llength $chains]
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set slot {}
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $chains $index] input output
  dict set slot $input "scan_in\[$index\]"
  dict set slot $output "scan_out\[$index\]"
}

set connections {}
set spare 0
dict for {base bits} $buses {
  if {![llength $bits]} {
    set direction [[$block findBTerm $base] getIoType]
    if {$base in $::env(CHAIN_CLOCKS)} {
      lappend connections ".$base\(clk\)"
    } elseif {$base eq $::env(CHAIN_ENABLE)} {
      lappend connections ".$base\(scan_en\)"
    } elseif {$direction eq "INPUT"} {
      lappend connections ".$base\(1'b0\)"
    } elseif {[dict exists $slot $base]} {
      lappend connections ".$base\([dict get $slot $base]\)"
    }
    continue
  }
  set direction [[$block findBTerm "$base\[[lindex $bits 0]\]"] getIoType]
  set parts {}
  set used 0
  foreach bit [lsort -integer -decreasing $bits] {
    if {[dict exists $slot "$base\[$bit\]"]} {
      lappend parts [dict get $slot "$base\[$bit\]"]
      incr used
    } elseif {$direction eq "INPUT"} {
      lappend parts "1'b0"
    } else {
      lappend parts "spare\[$spare\]"
      incr spare
    }
  }
  if {$direction eq "INPUT" && !$used} {
    lappend connections ".$base\('0\)"
  } elseif {$used} {
    lappend connections ".$base\(\{[join $parts {, }]\}\)"
  } else {
    set spare [expr {$spare - [llength $bits]}]
  }
}

set channel [open $::env(CHAIN_WRAPPER) w]
puts $channel "package scan_flush_pkg;"
puts $channel "  localparam int CHAINS = $count;"
puts $channel "endpackage"
puts $channel ""
puts $channel "module scan_flush_dut ("
puts $channel "  input logic clk,"
puts $channel "  input logic scan_en,"
puts $channel "  input logic \[[expr {$count - 1}]:0\] scan_in,"
puts $channel "  output logic \[[expr {$count - 1}]:0\] scan_out"
puts $channel ");"
if {$spare} {
  puts $channel "  logic \[[expr {$spare - 1}]:0\] spare;"
}
puts $channel "  $::env(CHAIN_TOP) dut ("
puts $channel "    [join $connections ",\n    "]"
puts $channel "  );"
puts $channel "endmodule"
close $channel

if {[llength $failures]} {
  puts "FAIL [lindex $failures 0] ([llength $failures] faults)"
  exit 1
}
