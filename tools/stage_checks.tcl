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
}
