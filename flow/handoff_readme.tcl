# Notes of the hand-off views: tclsh flow/handoff_readme.tcl TEMPLATE RUN HANDOFF LOG_FOLDERS...

lassign $argv template run handoff
set log_folders [lrange $argv 3 end]

set descriptions {
  .gds {layout}
  .v {routed netlist}
  .spef {parasitics of the routed layout}
  .lef {abstract: outline, pins, blockages and supply pins}
  _slow.lib {timing model, slow corner (SS, 0.63 V, 100 C)}
  _fast.lib {timing model, fast corner (FF)}
  _typical.lib {timing model, typical corner (TT)}
  .func.sdc {constraints, functional mode}
  .shift.sdc {constraints, scan shift mode}
}

# files
set rows {}
foreach level {are_top are_slice} {
  dict for {suffix description} $descriptions {
    set file $level$suffix
    if {![file exists $handoff/$file]} {
      error "handoff_readme: $handoff/$file is missing"
    }
    lappend rows [format "  %-24s %s" $file $description]
  }
}
set files [join $rows \n]

# clock arrivals, as the delivered SDCs state them
set rows [list [format "  %-10s %-6s %-8s %8s %8s" level mode corner clk ref_clk]]
foreach level {are_top are_slice} {
  foreach mode {func shift} {
    set channel [open $handoff/$level.$mode.sdc]
    set text [read $channel]
    close $channel
    set clocks {}
    foreach clock {clk ref_clk} {
      set pattern [format {set %s_arrival \[dict get \{([^\}]*)\}} $clock]
      if {[regexp $pattern $text -> values]} {
        dict set clocks $clock $values
      }
    }
    foreach corner {slow fast typical} {
      set cells [lmap clock {clk ref_clk} {
        expr {[dict exists $clocks $clock $corner] ? [dict get $clocks $clock $corner] : "-"}
      }]
      lappend rows [format "  %-10s %-6s %-8s %8s %8s" $level $mode $corner {*}$cells]
    }
  }
}
set arrivals [join $rows \n]

# slack in the view sessions
set rows [list [format "  %-10s %-8s %8s %8s" level corner setup hold]]
foreach folder $log_folders level {are_slice are_top} {
  foreach corner {slow fast typical} {
    set setup -
    set hold -
    if {[file exists $folder/$corner.log]} {
      set channel [open $folder/$corner.log]
      set text [read $channel]
      close $channel
      regexp -line {^worst slack max (\S+)} $text -> setup
      regexp -line {^worst slack min (\S+)} $text -> hold
    }
    lappend rows [format "  %-10s %-8s %8s %8s" $level $corner $setup $hold]
  }
}
set slacks [join $rows \n]

set channel [open $template]
set text [read $channel]
close $channel
puts -nonewline [string map [list @RUN@ $run @FILES@ $files @ARRIVALS@ $arrivals @SLACKS@ $slacks] $text]
