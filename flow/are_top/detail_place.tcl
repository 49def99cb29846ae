# Port buffers, electrical and timing repair, and detailed placement

set checkpoint 6_scan_stitch
source flow/load.tcl

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# scan_en is held constant in both sign-off modes, which hides its fanout from repair.
# Here it is timed as an input instead, so that it gets a buffer tree. It changes only
# between shift and capture, under the slow shift clock, so it arrives at the clock edge.
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
set_input_delay -clock clk $SCAN_ENABLE_DELAY [get_ports $SCAN_ENABLE_PORT]

# port buffers
# A port that switches drives, or is driven by, exactly one buffer, which stands on the port
# so that legalization puts it in the strip between the die edge and the slice. Some ports
# had their buffer from the placer's timing repair, wherever that left it.
buffer_ports -inputs -outputs
repair_design

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# A port whose net repair has already split among several buffers gets one more at the
# port itself, since buffer_ports leaves a net alone that already drives buffers.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT" || $net eq "NULL"} continue
  if {[$port getName] in $clock_ports} continue
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -buffer_cell $PORT_BUFFER_CELL -net [$net getName] -buffer_name port_buffer -net_name port_net
  }
}

foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getSigType] ne "SIGNAL" || $net eq "NULL" || ![llength [$net getITerms]]} continue
  if {[$port getName] in $clock_ports} continue
  set iterms [$net getITerms]
  set buffer [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    error "detailed placement: port [$port getName] has no buffer of its own"
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
detailed_placement

# The long wires across the die lose time in legalization, so timing is repaired once more
# in functional mode. Legalization also moves some cells far (327 um on a layout of run
# hold_rework, where the NACK link of slice 7 then missed its clock gates' enables by 498 ps
# and setup repair could not recover it), so the electrical repair first runs again on the
# legal placement.
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Paths that still fail may take SLVT cells, once the port buffers stand. The NACK merge's
# round robin into its port queue missed by 15 ps here with the other thresholds alone.
# Only the threshold is let in: the kit's delay cells and the other barred kinds stay barred
# in SLVT too. Let in with the rest, HB1xp67 in SLVT became the output buffer of 2,261
# egress ports once the slice's views changed (run hold_rework), each one a cell of the
# hold class.
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lsearch -all -inline -not -exact $DONT_USE_CELLS *_ASAP7_75t_SL]
repair_timing -setup
set_dont_use $DONT_USE_CELLS

# Timing repair may take a port's buffer away, as it did on rst_n, which then met the
# reset synchronizer with no buffer between. Such a port gets its buffer back on the port.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT" || $net eq "NULL"} continue
  if {[$port getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set box [[lindex [$port getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $PORT_BUFFER_CELL -net [$net getName] -buffer_name port_buffer -net_name port_net \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  puts "detailed placement: port [$port getName] gets its buffer again"
}

# The reset inputs are timed by a maximum delay alone, so the repairs of later stages see
# no reason to keep their buffers, and the tree's repair took the one on rst_n.
foreach port_name $ASYNCHRONOUS_INPUTS {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set_dont_touch [[[lindex [$net getITerms] 0] getInst] getName]
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set reports $::env(RESULTS)/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
save_checkpoint 7_place
