Release 1.1 re-cut: sign-off in a clean clone of b983e29
========================================================

The re-cut release commit b983e29 (after commit 2525a0f reset the egress queue's first and
last flags, and commit 5432bb4 added the bench runs for the first cut's surviving mutants)
was cloned into a fresh folder beside the locked limits, with a build folder of its own, and
run as a new user would, with an empty HOME and only the machine's tool variables set:

    env -i HOME=(empty) PATH=... FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
      make signoff THREADS=8 SIGNOFF_JOBS=8

The flow rebuilt both levels from synthesis. Sign-off then compared each level's figures with
``runs/signoff.csv``. The slice's figures, recorded at b983e29, matched. The top's were still
those of the first cut (491b570), and its cell area came out 2,401.8 um2 against 2,453.1
recorded, 2.2 um2 outside the record's tolerance. That cut's egress flags have no reset and
its slice had a different layout, so the top's cell area moved with them. The top was then
run again in the same clone with ``--record`` (its own ``--out``, 12 cores), and that run's
figures make up the top's row of ``runs/signoff.csv`` in the commit after the release commit.
An earlier attempt at this run was lost when its machine was shut down, before it had
written anything.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - ``make signoff``, slice
     - SIGNOFF PASS are_slice: 29 passed (the record compared, 24 of 24)
     - about 25 minutes
   * - ``make signoff``, top
     - SIGNOFF FAIL are_top (not signed off): 29 passed; failed: record (cell area 2,401.8 um2, recorded 2,453.1 at 491b570, within 49.1)
     - 63 minutes, most of it in DRC
   * - ``make signoff``, own checks
     - 9 passed, 0 failed; ``make signoff`` exit 2 (from the top's record)
     -
   * - ``signoff run signoff/are_top.toml --record -j 12``
     - SIGNOFF PASS are_top: 29 passed; the record written, not compared (18 figures, equal to those below)
     - 49 minutes, DRC 2,947 s
   * - ``signoff run signoff/are_slice.toml --only drc --seed 1 -j 2``
     - drc PASS, 58 of 289 windows, 22,918 markers in 9 stock rules (SIGNOFF PARTIAL, as an ``--only`` run is)
     - 33 minutes
   * - ``signoff run signoff/are_slice.toml --only drc --seed 2 -j 2``
     - drc PASS, 58 of 289 windows, 23,074 markers in 11 stock rules (SIGNOFF PARTIAL)
     - 31 minutes
   * - ``signoff run --release``, either level
     - not run (see What was not run)
     -

Excerpts of the slice's report::

    PASS  slack        36 of 36 items passed    setup +45.1 ps (SS), hold +11.1 ps (FF)
    PASS  ir           2 of 2 items passed      0.568 % VDD, 0.659 % VSS (at most 1)
    PASS  drc          3 of 3 items passed      58 of 289 windows, 24,188 markers in 11 stock rules
    PASS  mutants      2 of 2 items passed      29 of 30 (1 proved equivalent), 20 of 20
            survivor 11 (all): rtl/are_fifo.sv:51: u_rollback.u_nack_queue.count[3] stuck at 0
    PASS  record       24 of 24 items passed
    SIGNOFF PASS are_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpts of the top's report::

    PASS  slack        36 of 36 items passed    setup +25.6 ps (SS, nack_ready to u_nack_merge.full),
                                                hold +8.3 ps (FF)
    PASS  clocks       16 of 16 items passed    port registers' skew 12.4 ps (SS), mean 493.5 ps
    PASS  ir           2 of 2 items passed      1.807 % VDD, 1.688 % VSS (at most 2)
    PASS  drc          3 of 3 items passed      490 of 2450 windows, 769,331 markers in 14 stock rules
    PASS  mutants      2 of 2 items passed      29 of 30 (1 proved equivalent), 20 of 20 (1 proved equivalent)
            survivor 17 (all): rtl/are_slice.sv:293: u_slice3.u_rollback.arrival_pending stuck at 0
    FAIL  record       19 of 20 items passed
            fail cell_area_um2: 2401.8, recorded as 2453.1 (within 49.1)
    SIGNOFF FAIL are_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top's other figures of the same run: 5,560 synthesized cells, 354,430 um of wire,
660.15 mW at the typical corner, 29,404 timed endpoints.

The own checks of the same run::

    scan_flush_slice: PASS 8 chains flushed, 874 to 875 cells
    scan_flush_chip: PASS 67 chains flushed, 3 to 1382 cells
    reset_x_top: PASS no control output X from cycle 5 to 1032, reset released at 32
    reset_x_slice: PASS no control output X from cycle 2 to 616, reset released at 16
    flat_timing: PASS setup 31.1 ps slow, 211.3 ps fast, hold 28.5 ps slow, 8.3 ps fast, clk insertion 546.1 ps, spread 86.0 ps
    slvt_share: PASS are_slice 2.3%, are_top 2.3%, chip 2.3% (limit 35%)
    ir_sum: PASS VDD 2.37%, VSS 2.35% (limit 3%)
    cell_classes_slice: PASS 36597 cells: 6997 registers, 268 clock, 16 gates, 2497 hold, 1114 port, 25705 logic, 3299 taps, 54563 fill
    cell_classes_top: PASS 18784 cells: 2767 registers, 418 clock, 112 gates, 1829 hold, 8703 port, 4955 logic, 10997 taps, 111347 fill

The flat check's mean clock arrivals, from its log::

    mean arrival with derate at the slow corner: top 493.4 ps (2764 registers), slices 487.9 ps (56080), chip 488.1 ps, top less chip +5.2 ps
    mean arrival with derate at the fast corner: top 362.7 ps (2764 registers), slices 352.2 ps (56080), chip 352.7 ps, top less chip +10.0 ps
    mean arrival without derate at the slow corner: top 492.8 ps, slices 487.3 ps, chip 487.5 ps, top less chip +5.3 ps
    mean arrival without derate at the fast corner: top 362.3 ps, slices 351.8 ps, chip 352.3 ps, top less chip +10.0 ps

Against the first cut (491b570, runs ``release_1_1`` and ``ports_and_clock_reference``): the
top's registers came 12.5 ps (slow) and 19.2 ps (fast) after the chip's mean and now come 5.2
and 10.0 ps after it; the hold buffers fell from 2,512 to 2,497 in the slice and from 4,127
to 1,829 in the top; the flat check's fast hold rose from +1.0 to +8.3 ps and its setup fell
from +34.8 to +31.1 ps; insertion fell from 576.0 to 546.1 ps and spread from 88.3 to 86.0
ps. The fast corner's gap is still above the few picoseconds asked, so ``clock_reference``
stays in ``signoff/pending``.

The flow's own timing of the finished databases, in the same log, against sign-off's: the top
+27.07 ps of setup and +8.66 ps of hold against +25.64 and +8.26 ps, so sign-off reads 1.4 ps
less setup and 0.4 ps less hold than the flow's extraction, which the top's margins cover many
times over; the slice +42.19 and +11.35 ps against +45.06 and +11.10 ps.

Mutants: each level's default draw catches every mutant but one. The slice's survivor 11
(the NACK queue's count bit 3 stuck at 0 in its not-empty reduction) and the top's survivor
17 (``arrival_pending`` stuck at 0 in slice 3) are the two that ``make formal`` answers: its
``mutant*`` tasks prove the queue-room properties with each mutant in place.

The proof was run again beside this run (``make formal``, three tasks at a time): the tasks
``mutant``, ``mutant_verdict_15``, ``mutant_nack_7``, ``original``, ``original_verdict_14``
and ``original_nack_6`` gave PASS, and ``mutant_nack_6`` and ``no_nack_room`` gave FAIL, at steps 17 and 28, as the file
expects of them (a queue limit one below the room, and a room that leaves out the arrival in
flight). The run took 7 minutes 42 seconds.

What was not run
----------------

- ``signoff run --release`` at either level. A full run of the top takes about an hour here,
  most of it in DRC, and the top's record run came first, since a release run compares the
  record. They did not fit the session, so release 1.1 has no ``--release`` result at either
  level on b983e29. The slice's ``--release`` passed on the first cut (run ``release_1_1``).
- ``make views``, ``make check-views`` and ``make pin-order`` on b983e29 in a run whose output
  was kept. The integration notes' table of port margins is still that of the first cut.
- The slice's DRC seeds 3 and 4 and the top's seeds 1 and 2 on the re-cut layouts. The
  slice's five passing draws of run ``ports_and_clock_reference`` were on an earlier slice
  layout.

The pictures ``runs/are_top_routed.png``, ``runs/are_top_west.png`` and
``runs/are_slice_routed.png`` show the final layouts of b983e29, drawn from a build of the
working tree whose DEF and GDS were byte for byte those of the clean clone.
