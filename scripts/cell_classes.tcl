# Cell count by class of a database after the clock tree
#   CLASSES_DEF=build/are_slice/8_cts.def openroad -exit -no_init scripts/cell_classes.tcl

if {![file readable $::env(CLASSES_DEF)]} {
  puts "FAIL no database $::env(CLASSES_DEF)"
  exit 1
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MEMORY_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
read_def $::env(CLASSES_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# master roles
array set role {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists role($name)]} continue
  set cell [get_lib_cells -quiet */$name]
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      set clocked 1
    }
  }
  if {[$master isBlock]} {
    set role($name) macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
    set role($name) tap
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* $name]} {
    set role($name) fill
  } elseif {$clocked} {
    set role($name) clocked
  } elseif {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    set role($name) buffer
  } else {
    set role($name) logic
  }
}
proc role_of {inst} {
  global role
  return $role([[$inst getMaster] getName])
}

# clock network
# Walked back from every clock pin through buffers, inverters and clock gates to the ports.
array set clock_cell {}
set nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
array set seen {}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[info exists seen([$net getName])]} continue
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[role_of $driver] ni {buffer clocked}} continue
    set clock_cell([$driver getName]) 1
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        if {[role_of $driver] eq "buffer" || [[$input getMTerm] getSigType] eq "CLOCK"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
}

# classes
# Hold repair names its buffers hold*, and the kit's delay cells are HB*.
set classes {
  registers "registers"
  clock "clock buffers and inverters"
  gates "clock gates"
  hold "hold and delay buffers"
  port "port buffers"
  logic "other logic"
  tap "taps"
  fill "fill and decap"
  macro "macros"
}
foreach class [dict keys $classes] {
  set count($class) 0
  set area($class) 0.0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set kind [role_of $inst]
  if {[info exists clock_cell($name)] && $kind eq "buffer"} {
    set class clock
  } elseif {[info exists clock_cell($name)]} {
    set class gates
  } elseif {$kind eq "clocked"} {
    set class registers
  } elseif {$kind eq "buffer" && ([string match HB* [$master getName]] || [string match hold* $name])} {
    set class hold
  } elseif {$kind eq "buffer"} {
    set class logic
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [llength [$net getBTerms]]} {
        set class port
      }
      if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getBTerms]]} {
        set class port
      }
    }
  } elseif {$kind in {tap fill macro}} {
    set class $kind
  } else {
    set class logic
  }
  incr count($class)
  set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# report
puts [format "%-42s %8s %12s" class cells "area (um2)"]
set total 0
dict for {class words} $classes {
  puts [format "%-42s %8d %12.1f" $words $count($class) $area($class)]
  if {$class ni {tap fill macro}} {
    incr total $count($class)
  }
}
puts [format "%-42s %8d" "cells besides taps, fill and macros" $total]

set figure [format "%d cells: %d registers, %d clock, %d gates, %d hold, %d port, %d logic, %d taps, %d fill" \
  $total $count(registers) $count(clock) $count(gates) $count(hold) $count(port) $count(logic) $count(tap) $count(fill)]
if {!$count(clock)} {
  puts "FAIL no clock buffer or inverter in $::env(CLASSES_DEF), which is from before the clock tree ($figure)"
  exit 1
}
puts "PASS $figure"
