# Router settings of the top's clock trunk that the flow's own commands cannot state

# Each trunk net (a net of the clock_trunk rule over 20 um long) keeps to the one layer of
# its direction, M6 along the channel and M7 up the west strip. With both layers open the
# router steps between tracks at every rail via stack in the channel, and the trunk picks
# up two vias each 2.7 um. The trunk nets are also routed before the others, so that they
# find a track clear of those stacks.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # The delay chains' short nets inherit the rule from the trunk net they were cut from.
  if {max($width, $height) < 20000} continue
  set_net_routing -layers [expr {$width >= $height ? "M6" : "M7"}] [get_nets [$net getName]]
  lappend trunk_nets [$net getName]
}
if {![llength $trunk_nets]} {
  error "route hook: no net carries the clock_trunk rule"
}
# Wires may also slide off the tracks, which gives the crowded channel room that the
# tracks alone lack.
set ::DETAILED_ROUTE_ARGS [list -first_nets $trunk_nets -spread_off_track]
