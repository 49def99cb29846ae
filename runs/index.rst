Runs
====

Each row is a run that decided something, with its record beside this file. Setup is at the
slow corner and hold at the fast one, from sign-off where the run reached it and from the
flow's own estimate otherwise. Area is the cell area without macros, taps and fill, and cells
count neither taps nor fill. Overflow is what global routing left beyond the tracks that it
holds back for the detailed router.

.. list-table::
   :header-rows: 1

   * - run
     - commit or date
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - ``are_slice_first_place``
     - ca0047c
     - detailed placement
     - +53.8 (ideal clock)
     - 0
     - +4.6 (ideal clock)
     - none (trial route)
     -
     - 4,934
     - 32,273
   * - ``are_slice_first_route``: slot banks abutting
     - 2026-12-21
     - detailed route, stopped
     - +25.2 (global route)
     - 0
     - +4.1 (global route)
     - none
     - 6 (router)
     -
     - 33,783 after the tree
   * - ``are_slice_first_route``: first sign-off
     - 2026-12-21
     - sign-off, timing unread
     -
     -
     -
     - none
     - 120 (deck), 0 (router)
     - 5,146
     - 33,783 after the tree
   * - ``are_slice_grid_ir``: M6 straps 10.8 um apart
     - 2026-12-21
     - sign-off, IR 1.31%
     - +44.5
     - 0
     - +7.9
     - none
     - 0
     - 5,146
     - 33,783 after the tree
   * - ``are_slice_grid_ir``: M6 straps 5.4 um apart
     - 2026-12-21
     - sign-off, IR 0.96%
     - +33.1
     - 0
     - +7.6
     - none
     - 0 (router)
     -
     -
   * - ``are_slice_grid_ir``: RTL 678cc89 and ECO
     - 2026-12-21
     - sign-off, IR 1.07%
     - +59.9
     - 0
     - +4.3
     - none
     - 0
     - 5,181
     -
   * - ``are_slice_grid_ir``: M5 straps moved
     - 2026-12-21
     - SIGNOFF PASS, IR 0.46%
     - +54.5
     - 0
     - +10.3
     - none
     - 0
     - 5,185
     - 34,786
   * - ``are_top_first_route`` (router stopped)
     - 2026-12-21
     - detailed route
     - -38.3 (global route)
     -
     - -1.9 (global route)
     - none
     - 4,963 (router)
     -
     -
   * - ``are_top_first_route`` (first sign-off)
     - 2026-12-21
     - GDS, sign-off
     - -54.5
     - -115.9
     - -0.4
     - none
     - 0 (router)
     - 3,411
     - 31,723
   * - ``are_slice_grid_ir``: RTL 813be60 (assertions wait for a reset)
     - 813be60
     - SIGNOFF PASS, IR 0.46%
     - +54.5
     - 0
     - +10.3
     - none
     - 0
     - 5,185
     - 34,786
   * - ``are_top_west_merge``: merge fenced in the west strip, ECO
     - e89b0f7
     - GDS, sign-off timing checks
     - +4.7
     - 0
     - +1.5
     - none
     - 0 (router)
     -
     -
   * - ``are_top_west_merge``: second full sign-off
     - e89b0f7
     - SIGNOFF FAIL (IR 4.54%, 94 DRC markers inside the slices)
     - +4.7
     - 0
     - +1.5
     - none
     - 94 (deck, 490 of 2,450 windows), 0 (router)
     - 3,500
     - 32,221
   * - ``are_top_grid_ir``: M8 and M9 at 2.0 um on 6 um, 16 um bump pads
     - 2026-12-21
     - GDS, sign-off ir and timing checks (IR 1.77%)
     - -12.7
     - -67.5
     - +1.7
     - none
     - 0 (router)
     -
     -
   * - ``are_slice_pin_edges``: west slot column clear of the M5 straps
     - 359057d
     - GDS, sign-off drc at three draws
     - +42.4 (flow)
     - 0
     - +11.7 (flow)
     - none
     - 0 (deck, 3 x 58 of 289 windows), 0 (router)
     -
     -
   * - ``function_misses``: slice RTL f7d3842, full sign-off
     - f7d3842
     - SIGNOFF PASS, IR 0.51%
     - +32.7
     - 0
     - +7.8
     - none
     - 0 (deck, 58 of 289 windows), 0 (router)
     - 5,220
     - 35,192
   * - ``are_top_clock_tree``: per-link merge fences, SLVT trunk, vias with resistance, new grid; closing sign-off
     - fda8600
     - SIGNOFF FAIL (setup open at out_ready; DRC failed only on a stale pending row)
     - -5.7
     - -35.6
     - +3.0
     - none
     - 0 (deck, 490 of 2,450 windows), 0 (router)
     - 2,765
     - 23,363
   * - ``ci_lanes``: landing checks in four lanes, clean clone
     - 6f7af55
     - ``make ci``, 9 passed in 794 s
     -
     -
     -
     -
     -
     -
     -
   * - ``ports_and_clock_reference``: egress queue, port queues, clock hung at the western node, input hold slack
     - 427b23b
     - SIGNOFF PASS at both levels (in ``release_1_1``); flat timing passes
     - +24.1
     - 0
     - +8.2
     - none
     - 0 (deck, 490 of 2,450 windows), 0 (router)
     -
     - 20,204
   * - ``release_1_1``: clean clone of the release commit, ``make signoff``
     - 491b570
     - SIGNOFF PASS are_slice (28), are_top (29); own reset check fails
     - +24.1
     - 0
     - +8.2
     - none
     - 0 (deck), 0 (router)
     -
     - 20,204
   * - ``release_1_1_final``: clean clone of the re-cut release commit, ``make signoff``, then the top with ``--record``
     - b983e29
     - SIGNOFF PASS are_slice (29); are_top failed only the record comparison in ``make signoff``, SIGNOFF PASS (29) with ``--record``; every own check passes
     - +25.6
     - 0
     - +8.3
     - none
     - 0 (deck, 490 of 2,450 windows), 0 (router)
     - 2,402
     - 18,784
   * - ``release_1_1_release``: clean clone of the release commit, ``make signoff``, then ``--release`` and ``--record`` at each level, the extra DRC draws and the views
     - fa13009
     - SIGNOFF PASS are_slice (29) and are_top (30), the record compared; with ``--release`` the same; every own check passes
     - +25.6
     - 0
     - +8.3
     - none
     - 0 (deck, every draw asked), 0 (router)
     - 2,402
     - 18,784
   * - ``merge_stale_at_commit``: the stale rule judged at the commit, both levels rebuilt, ``--record`` at each level, own checks
     - 79e8672
     - SIGNOFF PASS are_slice (28) and are_top (29), the record written; own flat check fails hold by 0.97 ps
     - +21.0
     - 0
     - +7.3
     - none
     - 0 (deck, 490 of 2,450 windows), 0 (router)
     - 2,536
     - 21,936
   * - ``held_duplicate_epoch_wrap``: a slice run that catches survivor 104, sign-off's function checks on the sources
     - 3a8523e
     - sign-off ``--only design,bench,coverage,mutants`` of are_slice: 4 passed, control draw 20 of 20
     -
     -
     -
     -
     -
     -
     -
   * - ``top_clock_aim``: an input's hold delay cell on its branch pin, then the top's clock aimed at the chip's mean with a second column stage and LVT leaves
     - 664f96d
     - SIGNOFF PASS are_top (29), the record written; every own check passes
     - +29.7
     - 0
     - +7.8
     - none
     - 0 (deck, 490 of 2,450 windows), 0 (router)
     - 2,673
     - 23,355
   * - ``release_1_2``: clean clone of the release commit, ``make signoff``, then ``--release`` at each level, the extra DRC draws and the views
     - cc09a81
     - SIGNOFF PASS are_slice (29) and are_top (30), the record compared; with ``--release`` the same; every own check passes
     - +29.7
     - 0
     - +7.8
     - none
     - 0 (deck, every draw asked), 0 (router)
     - 2,673
     - 23,355
   * - ``top_clock_trim``: a repeater on the west strip's feed, then the chains' last buffer trimmed by master with the balance's aim calibrated again (fifth attempt at the clock reference, not kept)
     - trials on 664f96d
     - the flow's ECO stage; sign-off ``--only slack`` and the flat check for the second change
     - +14.6
     - 0
     - +7.8
     - none
     -
     -
     -
   * - ``hold_margin``: the ECO stage's input hold margin at 20 ps, from 25
     - 2c6dc5d
     - SIGNOFF PASS are_top (29), the record written; every own check passes
     - +27.9
     - 0
     - +7.8
     - none
     - 0 (deck, 490 of 2,450 windows), 0 (router)
     - 2,614
     - 22,338
   * - ``release_1_3``: clean clone of the release commit, ``make signoff``, then ``--release`` at each level, the top's extra DRC draws and the views
     - 052eff5
     - SIGNOFF PASS are_slice (29) and are_top (30), the record compared; with ``--release`` the same; every own check passes
     - +27.9
     - 0
     - +7.8
     - none
     - 0 (deck, every draw asked), 0 (router)
     - 2,614
     - 22,338
   * - ``hold_rework`` trials 1 to 6: ingress hold repaired once and carried by the slice, extraction as sign-off's, hold cells taken back, and the fixes that their misses asked for (see the record)
     - trials on 91465fa and after
     - the flow's final stage; sign-off ``--only slack`` and the flat check for trials 6 and 7
     - +3.7 to +25.4 (top)
     - 0
     - +7.2 to +9.0 (top)
     - none
     -
     -
     - 2,583 to 324 hold cells (top)
   * - ``hold_rework``: both levels laid out again with the hold rework, the whole sign-off of each with ``--record``, and the own checks
     - 356c45e
     - SIGNOFF PASS are_slice (28) and are_top (29), the record written; every own check passes
     - +34.0 (top), +70.5 (slice)
     - 0
     - +8.4 (top), +6.8 (slice)
     - none
     - 0 (deck, the default draws), 0 (router)
     - 2,255 (top), 5,410 (slice)
     - 17,292 (top), 35,552 (slice)
   * - ``release_1_4``: clean clone of the release commit, ``make signoff``, then ``--release`` at each level, the extra DRC draws of both levels and the views
     - 8d034ea
     - SIGNOFF PASS are_slice (29) and are_top (30), the record compared; with ``--release`` the same; every own check passes
     - +34.0 (top), +70.5 (slice)
     - 0
     - +8.4 (top), +6.8 (slice)
     - none
     - 0 (deck, every draw asked), 0 (router)
     - 2,255 (top), 5,410 (slice)
     - 17,292 (top), 35,552 (slice)
   * - ``release_1_4_repeat``: the release rebuilt in a new clean clone on a replaced machine, ``make signoff``; DRC seeds 5 to 8 at both levels; ``make formal``
     - 8d034ea
     - SIGNOFF PASS are_slice (29) and are_top (30), the record compared; every own check passes; GDS of both levels byte for byte those of ``release_1_4``
     - +34.0 (top), +70.5 (slice)
     - 0
     - +8.4 (top), +6.8 (slice)
     - none
     - 0 (deck, every draw asked), 0 (router)
     - 2,255 (top), 5,410 (slice)
     - 17,292 (top), 35,552 (slice)
   * - ``release_1_5``: four function faults mended, both levels laid out again; clean clone of the release commit, ``make signoff``; slice DRC seeds 1 to 4, views and the proof
     - ca90ee1
     - SIGNOFF PASS are_slice (29) and are_top (30), the record compared; own check ``flat_timing`` fails (hold -0.01 ps), the other eight pass
     - +37.2 (top), +33.6 (slice)
     - 0
     - +8.3 (top), +5.8 (slice)
     - none
     - 0 (deck, every draw asked), 0 (router)
     - 2,321 (top), 5,579 (slice)
     - 17,398 (top), 36,934 (slice)
   * - ``release_1_6``: the flat hold at ``nack_ready`` and the slice's surplus hold cells closed, both levels laid out again; clean clone of the release commit, ``make signoff`` and ``--release``; slice DRC seeds 1 and 2, views and the hold report
     - 4184f86
     - SIGNOFF PASS are_slice (29) and are_top (30), the record compared; every own check passes; ``--release`` passes at both levels
     - +34.5 (top), +33.6 (slice)
     - 0
     - +8.1 (top), +5.9 (slice)
     - none
     - 0 (deck, every draw asked), 0 (router)
     - 2,291 (top), 5,572 (slice)
     - 17,331 (top), 36,888 (slice)
