# End-of-stage checks of the router, by stage

switch -- $::env(STAGE) {
  2_floorplan -
  4_scan_swap -
  6_scan_stitch {
    check_run {clocked timed}
  }
  3_pdn {
    check_run {clocked timed power_grid}
  }
  5_global_place {
    # Cells off their rows touch no rails until detailed placement.
    check_run {clocked timed setup}
  }
  7_place {
    # Hold and pulse width wait for the clock tree.
    check_run {placement power_grid clocked timed setup}
  }
  8_cts {
    # From here the memories' typical view is read once for each corner, and the kit's
    # fast RVT view, of a later release, lacks the A to Y arcs of three XOR and XNOR cells.
    check_run -allow {STA-1140 STA-1122 STA-1556} {placement power_grid clocked timed}
  }
  9_route -
  9_eco {
    # The kit's LEF has no antenna rules, which check_antennas reports, and its metal
    # density rules are for fill, which the router does not lay.
    check_run -allow {STA-1140 STA-1122 STA-1556 ANT-9700 DRT-9890} {routed clocked timed}
  }
  10_finish {
    check_run -allow {STA-1140 STA-1122 STA-1556} {placement power_grid routed clocked timed}
  }
}
