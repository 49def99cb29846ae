Top, NACK merge in the west strip, and the out_ready ports
===========================================================

The first full sign-off of the top (``are_top_first_route``) missed setup by 54.5 ps on
``s1_out_ready`` and ``s5_out_ready``. This record follows the runs that closed it, from
commit 813be60 (the RTL with its assertions fixed) to commit e89b0f7, whose database went
to the second full sign-off. Each run took the top through the flow from the stage that
changed (``make cts-top route-top eco-top finish-top``, 8 threads, about six minutes from
placement to the final database) with the views of the signed-off slice. Figures are from
the flow's own extraction unless they name sign-off; the sign-off runs named here were
partial runs of its timing checks (``signoff run ... --only slack,electrical``) on the
final database.

Cause
-----

Left to the placer, the NACK merge (eight FIFOs and the arbiter, 1,693 cells and about
1,600 registers) stood in the centre channel over the second column, x 197 to 322 um. The
channel's tightest place there came to 108% of what the detailed router can fill, and the
trunk's last wire to that column ran 87 um as M5 jogs instead of on its M6 track, so that
slices 1 and 5 were clocked 45 ps after the others (364 to 366 ps against 319 to 333). The
hold repair then padded their ``out_ready`` against the late capture, and the pads cost
setup.

The plan puts the top logic in the west strip, by the configuration and NACK ports. The
NACK merge now stands in a fence there (``flow/are_top/west_logic.tcl``), in two boxes north
and south of the channel's mouth, 7.7 by 113 um each at 35% density. The link registers keep
their fences at each slice's inner edge, and the links run along the channel.

Runs
----

.. list-table::
   :header-rows: 1

   * - change
     - result
     - kept
   * - merge fenced over the whole west strip; its cluster hung at the branch point 170 um
       east under one tap
     - the merge's registers came at 635 to 663 ps (clock tree estimate), 110 ps after the
       slices'
     - fence kept, tap moved
   * - tap by the trunk's corner, fed from the corner through delay buffers; fence boxes at
       40% with a 5.4 um mouth
     - detailed route stopped at 74 violations where the west pins meet the fence (128% of
       what the router can fill at x 2.3, y 162)
     - mouth 10.8 um, 35% density: tightest place 116%, the route closes with none
   * - the same
     - -220.7 ps at placement: the inverter behind slice 6's reset stage also drives the
       reset of that slice's NACK FIFO, and the placer put it on the way to the west strip
     - the gate joins its link fence
   * - the same, ECO hold repair capped at 40% more buffers
     - stopped (RSZ-0060) at 13,251 hold buffers with hold still 22.7 ps short
     - cap 80%
   * - the same
     - ECO setup -73.0 ps on ``s6_out_ready``: the chain of five delay buffers shrinks at
       the fast corner while the trunk's wires do not, so the mean arrival of the merge's
       registers, which the ports count from, came only 37 ps after the slices' clock pins
       at the fast corner, against the slices' input hold time of 82 ps; every slice input
       missed hold by up to 40 ps before the ECO and took hold buffers
     - no
   * - tap fed by a buffer at the first trunk stop in the channel, through a wire back to
       the corner
     - the mean arrival 66 ps after the slices' pins at the fast corner; ECO setup -27.1 ps,
       the merge's registers 25 ps late once routed and no delay buffer left to take out
     - feed kept
   * - that buffer on the stop's input instead of its output
     - registers on time through two delay buffers, ECO setup -47.9 ps (more hold buffers)
     - no
   * - two taps, one for each half of the cluster, at the mean height of its registers
     - ECO setup -18.3 ps
     - yes
   * - the tree builder's leaves at 20 sinks and 25 um
     - 1,013 clock buffers against 718, registers up to 655 ps once routed, ECO -38.8 ps
     - no
   * - ICGx3 for the top's clock gates (ICGx1 drove 7.7 fF at a slew of 120 ps)
     - ECO -32.7 ps, no gain that the runs could tell from their spread
     - no
   * - in the slice's constraints, 50 ps of ``out_ready``'s hold taken inside the slice
     - the slice's hold repair padded the enable tree as well: its view asked 294 to 315 ps
       of setup at ``out_ready`` against 230, and the slice's own slack fell from +48.7 to
       +33.2 ps; the slice was built again without it before any top run
     - no
   * - a BUFx16f as the tree builder's root under each tap (a BUFx8 drove 33 fF at 64 ps)
     - ECO setup -7.9 ps, hold +1.5 ps
     - yes
   * - no hold repair at the clock tree stage
     - ECO setup -24.9 ps
     - no; hold repair there keeps 20 ps of setup margin
   * - sign-off's timing checks on that database
     - setup -39.3 ps (``s7_out_ready``), hold -5.8 ps; sign-off's mean arrival at the slow
       corner was 526 ps where the flow's port reference stood at 547 ps
     -
   * - every stage reads the constraints again once its parasitics are in
     - sign-off: setup passes, hold -3.9 ps on 10 scan inputs of the merge's FIFO registers
     - yes
   * - ECO hold margin 8 ps
     - sign-off: hold -1.9 and -0.9 ps on ``s7_out_ready`` and ``s3_out_ready``, which had
       +26.7 and +25.7 ps of setup
     - yes
   * - one SLVT buffer at the pin of each ``out_ready`` left under 8 ps of hold with over
       20 ps of setup on the router's extraction (an LVT one cost 25 ps of setup for 11 ps
       of hold)
     - sign-off: setup +4.7 ps, hold +1.5 ps, no slew miss
     - yes

The port reference was the decisive fault. The constraints count every port from the
register nearest the mean clock arrival, which the sign-off helper finds on the parasitics
loaded when the constraints are read. The flow read them before any parasitics, so its
repairs timed the ports from a register 20 ps off the mean at the fast corner and 27 ps off
at the slow one.

The out_ready window stays narrow. ``out_ready`` drives the egress register's load enable
inside the slice, whose view asks for about 230 ps of setup at the slow corner and 77 ps of
hold at the fast one, while the top gives it 400 ps from the mean arrival of its own
registers. Hold buffers there cost about 2.5 times their fast delay at the slow corner. On
the final database the router's extraction reads these ports' hold 5 to 7 ps better and
their setup 4 to 6 ps worse than sign-off does.

Final database
--------------

.. list-table::
   :header-rows: 1

   * - point
     - value
   * - fence
     - 1,693 cells, 607 um2, in 1,735 um2 at x 3.78 to 11.46 um, y 44.8 to 157.7 and 191.2
       to 304.0 um
   * - global route
     - no overflow, tightest place 116% of what the detailed router can fill, 0.2% of the
       die above 100%
   * - detailed route, ECO route
     - 0 violations each
   * - slice clock pins after the ECO (flow, slow corner)
     - 313.5 to 317.7 ps, 4.2 ps apart (before: 319 to 366 ps, 45 ps apart)
   * - link register trees (7 delay buffers each, clock tree estimate)
     - 524 to 530 ps
   * - merge, south and north halves after the ECO (flow, slow corner)
     - 1,012 registers from 528 to 606 ps, mean 549; 1,469 from 512 to 569 ps, mean 535
   * - hold buffers
     - 5,513 at the clock tree stage, 10,091 in the ECO, and 2 SLVT pads on
       ``s3_out_ready`` and ``s7_out_ready``
   * - flow WNS and hold WNS at the end
     - -2.6 ps and +6.5 ps (sign-off reads +4.7 and +1.5 ps)

The merge's latest registers (606 ps without derate) lie past the 595 ps insertion limit;
the flat clock report through the hierarchy measures that with both levels' parasitics.

Pictures: ``are_top_routed.png`` (the die) and ``are_top_west.png`` (the west strip and the
channel's mouth, with the merge's fence, ``make picture-west-top``).

Sign-off
--------

We ran ``signoff run signoff/are_top.toml -j 8 --record`` on the database of commit e89b0f7,
after the slice's own run on RTL 813be60 had passed. A clean clone of commit 235aacd later
rebuilt the final DEF and GDS of both levels byte for byte. Excerpt of the sign-off log:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  electrical   13 of 13 items passed, 244 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  crossings    5 of 5 items passed, 300 s
   PASS  gatesim      12 of 12 items passed, 763 s
   PASS  routing      5 of 5 items passed, 847 s
   PASS  power        4 of 4 items passed, 889 s
           note: each are_slice counts with the 79.99 mW of its own run
   PASS  lvs          7 of 7 items passed, 1383 s
   FAIL  ir           0 of 2 items passed, 1386 s
           fail drop/VDD: 4.5357 % (at most 2), 31.7 mV at u_slice1 (266.727, 260.637)
           fail drop/VSS: 3.6063 % (at most 2), 25.2 mV at u_slice4 (92.919, 88.587)
   PASS  clocks       16 of 16 items passed, 2424 s
   PASS  sdc          21 of 21 items passed, 2468 s
   PASS  mutants      2 of 2 items passed, 2713 s
   FAIL  drc          3 of 4 items passed, 5237 s
           fail rule/M4.S.2: 94 of 'Min. horizontal spacing between M4 : 40nm' at (430.48, 160.79) in are_top, (430.51, 160.79) in are_top, (256.67, 188.05) in are_top and 91 more; stock blocks have none
           note: the deck ran on 490 of the die's 2450 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL are_top (not signed off): 27 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The run took 88 minutes, 73 of them in the DRC deck.

The DRC markers lie inside the slices' footprints, where the top routes nothing (the
slice's abstract blocks every layer): pairs of facing M4 edges 12 nm long and 31 nm apart,
in columns at one place of the slice's own layout, about 70.8 um from its west edge (x
256.67 um in slice 5, 82.9 um in slice 0, 430.5 um in the mirrored slice 6). That is the
pin edge (x 70.92 um in the slice) of the four slot-bank SRAMs that the slice places flipped
(FN, at x 54.2 um, 16.72 um wide), where the router's wires meet their M4 pins. The slice's
own sign-off ran the deck on 58 of its 289 windows and did not draw that place. Why the
router leaves those gaps has not been traced.

The mutant check passed at its bars, 26 of 30 in the whole draw and 14 of 20 in control
logic. These ten survived, and no test has been added for them yet:

.. code-block:: text

   survivor 1 (all): are_slot_banks.sv:148: g_valid[151].in_range stuck at 1
   survivor 17 (all): are_slice.sv:294: u_rollback.arrival_pending stuck at 0
   survivor 23 (all): are_slot_banks.sv:146: 'at_high_upper && to_high_lower' stuck at 0 (g_valid[632].to_high)
   survivor 26 (all): are_slot_banks.sv:145: from_low_lower[0] stuck at 1 (g_valid[384].from_low)
   survivor 91 (control): are_merge.sv:88: constant bit inverted in 'active <= 1'b0'
   survivor 92 (control): are_fifo.sv:23: u_verdict_queue.count[4] inverted
   survivor 98 (control): are_rank_table.sv:232: constant bit inverted in 'walk_state == WALK_SELECT' (walk_offset)
   survivor 99 (control): are_rollback.sv:357: 'selected && rollback_now' stuck at 1 (rollback_count)
   survivor 106 (control): are_rank_table.sv:127: constant bit inverted in 'if (reset)' (job_init_active)
   survivor 107 (control): are_rollback.sv:365: reset stuck at 1 in 'if (reset)' (retry_ticks)

Static IR drop is the other sign-off miss. The first top sign-off passed it because
sign-off then counted only what the slice's Liberty view states; version 1.6d counts each
slice with the power of its own run, 80 mW, which the top's grid now has to bring in at
each slice's M6 straps. The worst node is where the grid feeds slice 1 (4.54% on VDD), and
standard cells at the north edge read 3.4%. No run has tried a heavier grid yet.

The project's own checks (``make checks``) on both levels' sign-off parasitics:

.. code-block:: text

   scan_flush_slice: PASS 8 chains flushed, 805 to 806 cells
   scan_flush_chip: PASS 67 chains flushed, 3 to 1329 cells
   reset_x_top: PASS no control output X from cycle 5 to 1032, reset released at 32
   reset_x_slice: PASS no control output X from cycle 2 to 616, reset released at 16
   flat_timing: FAIL setup 4.7 ps slow, 181.8 ps fast, hold 21.5 ps slow, 1.6 ps fast, clk insertion 634.8 ps, spread 131.2 ps
   slvt_share: PASS are_slice 1.2%, are_top 0.0%, chip 1.1% (limit 35%)
   ir_sum: FAIL VDD 5.00%, VSS 4.07% (limit 3%)
   cell_classes_slice: PASS 34786 cells: 6445 registers, 306 clock, 16 gates, 2075 hold, 1130 port, 24814 logic, 3299 taps, 54317 fill
   cell_classes_top: PASS 32221 cells: 2660 registers, 687 clock, 112 gates, 15606 hold, 8220 port, 4936 logic, 10997 taps, 111336 fill

The flat timing agrees with sign-off on setup and hold. Its clock report reads 634.8 ps of
insertion with the derate at a register of the NACK merge's FIFOs, over the 595 ps limit,
and 131.2 ps of spread down to the slices' SRAM branch (503.6 ps), over 100 ps.
