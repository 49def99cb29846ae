Release 1.1: sign-off with the release bars in a clean clone of fa13009
=======================================================================

Commit fa13009 is b983e29 with the top's recorded figures in ``runs/signoff.csv`` and the
documents of run ``release_1_1_final``. Its RTL, constraints, flow and sign-off
configurations are those of b983e29. It was cloned into a fresh folder beside the locked
limits, with a build folder of its own, and run as a new user would, with an empty HOME and
only the machine's tool variables set:

    env -i HOME=(empty) PATH=... FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
      make signoff THREADS=8 SIGNOFF_JOBS=8

The flow rebuilt both levels from synthesis in about eight minutes, and both sign-offs
compared their figures with the record. Then each level ran once more with the release bars
(``signoff run signoff/NAME.toml --release -j 8``, each with its own ``--out``, one after
the other) and then with ``--record``, since sign-off refuses both in one run, and the extra DRC draws ran beside them, each with ``--only drc --seed N`` and
its own ``--out``. ``make views``, ``make check-views`` and ``make pin-order`` ran in the
same clone after ``make signoff``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - ``make signoff``, slice
     - SIGNOFF PASS are_slice: 29 passed (the record compared, 24 of 24)
     - 11 minutes
   * - ``make signoff``, top
     - SIGNOFF PASS are_top: 30 passed (the record compared, 20 of 20)
     - 47 minutes, DRC 1,979 s
   * - ``make signoff``, own checks
     - 9 passed, 0 failed; ``make signoff`` exit 0
     -
   * - ``signoff run signoff/are_slice.toml --release -j 8``
     - SIGNOFF PASS are_slice: 29 passed
     - 12 minutes
   * - ``signoff run signoff/are_top.toml --release -j 8``
     - SIGNOFF PASS are_top: 30 passed
     - 42 minutes, DRC 1,868 s
   * - ``signoff run signoff/are_slice.toml --record -j 8``
     - SIGNOFF PASS are_slice: 28 passed, the record written, not compared; ``runs/signoff.csv`` unchanged
     - 12 minutes
   * - ``signoff run signoff/are_top.toml --record -j 8``
     - SIGNOFF PASS are_top: 29 passed, the record written, not compared; ``runs/signoff.csv`` unchanged
     - 30 minutes, DRC 1,793 s
   * - slice ``--only drc --seed 3 -j 2``
     - drc PASS, 58 of 289 windows, 23,118 markers in 11 stock rules (SIGNOFF PARTIAL, as an ``--only`` run is)
     - 765 s
   * - slice ``--only drc --seed 4 -j 2``
     - drc PASS, 58 of 289 windows, 23,492 markers in 11 stock rules (SIGNOFF PARTIAL)
     - 838 s
   * - top ``--only drc --seed 1 -j 3``
     - drc PASS, 490 of 2,450 windows, 774,600 markers in 14 stock rules (SIGNOFF PARTIAL)
     - 3,695 s
   * - top ``--only drc --seed 2 -j 3``
     - drc PASS, 490 of 2,450 windows, 774,098 markers in 13 stock rules (SIGNOFF PARTIAL)
     - 3,607 s
   * - ``make views``, ``make check-views``, ``make pin-order``
     - views written at three corners; every interface within its budget at the slow, fast and typical corners, and the bad input (late ingress) failed as it should; pin order equal to the committed files
     - about 6 minutes

Every figure of both levels equals that of run ``release_1_1_final`` on b983e29 to the
record's six digits, so the layouts repeat exactly at eight threads, and the two ``--record``
runs left ``runs/signoff.csv`` as it was committed.

Excerpts of the slice's release run::

    PASS  slack        36 of 36 items passed, 116 s
    PASS  drc          3 of 3 items passed, 609 s
            note: the deck ran on 58 of the die's 289 windows; --seed draws others
            note: 24188 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 624 s
    PASS  mutants      2 of 2 items passed, 677 s
            note: survivor 11 (all): rtl/are_fifo.sv:51: u_rollback.u_nack_queue.count[3] stuck at 0 in 'count != '0', ...
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS are_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with these figures in its ``report.json``: setup +45.1 ps (SS) and hold +11.1 ps (FF), IR
drop 0.66% (VSS, the larger), mutants 96.7% of the draw and 100% of the control draw (29 of
30 and 20 of 20).

Excerpts of the top's run in ``make signoff``::

    PASS  slack        36 of 36 items passed, 70 s
    PASS  ir           2 of 2 items passed, 585 s
    PASS  mutants      2 of 2 items passed, 1248 s
            note: survivor 17 (all): rtl/are_slice.sv:293: u_slice3.u_rollback.arrival_pending stuck at 0
    PASS  drc          3 of 3 items passed, 1979 s
            note: the deck ran on 490 of the die's 2450 windows; --seed draws others
            note: 769331 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +25.6 ps (SS) and hold +8.3 ps (FF), IR drop 1.81% (VDD), and mutants 29 of 30
and 20 of 20 in its ``report.json``. The top counts 30 checks where run ``release_1_1_final``
counted 29 in its record run, since a ``--record`` run writes the record and does not judge it.

The top's release run gave the same items and figures::

    PASS  slack        36 of 36 items passed, 69 s
    PASS  ir           2 of 2 items passed, 589 s
    PASS  mutants      2 of 2 items passed, 1222 s
            note: survivor 17 (all): rtl/are_slice.sv:293: u_slice3.u_rollback.arrival_pending stuck at 0
    PASS  drc          3 of 3 items passed, 1868 s
            note: 769331 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of ``make signoff``::

    scan_flush_slice: PASS 8 chains flushed, 874 to 875 cells
    scan_flush_chip: PASS 67 chains flushed, 3 to 1382 cells
    reset_x_top: PASS no control output X from cycle 5 to 1032, reset released at 32
    reset_x_slice: PASS no control output X from cycle 2 to 616, reset released at 16
    flat_timing: PASS setup 31.1 ps slow, 211.3 ps fast, hold 28.5 ps slow, 8.3 ps fast, clk insertion 546.1 ps, spread 86.0 ps
    slvt_share: PASS are_slice 2.3%, are_top 2.3%, chip 2.3% (limit 35%)
    ir_sum: PASS VDD 2.37%, VSS 2.35% (limit 3%)
    cell_classes_slice: PASS 36597 cells: 6997 registers, 268 clock, 16 gates, 2497 hold, 1114 port, 25705 logic, 3299 taps, 54563 fill
    cell_classes_top: PASS 18784 cells: 2767 registers, 418 clock, 112 gates, 1829 hold, 8703 port, 4955 logic, 10997 taps, 111347 fill

The top's interfaces as ``make check-views`` reads them from the views at the slow corner
(the clock reaches the top's registers 463.8 ps after the pin)::

    interface      dir   ports  budget       at pin      outside      setup       hold  worst port
    ingress        in     4112     350       1120.1        655.3      305.3      128.8  s2_in_data[22]
    ingress        out       8     350        784.8        649.0      299.0      199.4  s0_in_ready
    egress         in        8     400        970.3        505.5      105.5      153.6  s7_out_ready
    egress         out    4272     400        925.1        508.7      108.7      133.4  s0_out_data[300]
    configuration  in       67     550       1091.4        626.6       76.6      116.9  cfg_data[29]
    configuration  out      67     550        801.0        632.8       82.8       90.7  cfg_rsp_data[57]
    nack           in        1     550       1074.5        609.6       59.6      175.0  nack_ready
    nack           out      50     550        804.3        629.5       79.5      101.8  nack_psn[10]
    PASS every interface of are_top within its budget at the slow corner

and at the fast corner (335.5 ps after the pin), where hold binds::

    ingress        in     4112     350       1139.6        803.0      453.0       52.0  s2_in_data[3]
    ingress        out       8     350        487.0        818.5      468.5       76.2  s0_in_ready
    egress         in        8     400       1068.3        731.8      331.8       62.8  s6_out_ready
    egress         out    4272     400        592.9        712.6      312.6       49.9  s0_out_data[300]
    configuration  in       67     550       1132.9        796.2      246.2       51.8  cfg_rsp_ready
    configuration  out      67     550        502.6        802.9      252.9       41.3  cfg_rsp_data[57]
    nack           in        1     550       1127.2        790.5      240.5       59.8  nack_ready
    nack           out      50     550        531.5        774.0      224.0       45.3  nack_rank[0]
    PASS every interface of are_top within its budget at the fast corner

Against the first cut's views (491b570): ``out_ready`` may now arrive 505.5 ps after the
edge from outside (523.2 ps before), and the egress outputs leave 508.7 ps of the cycle
outside (465.3 ps before); the smallest hold margin at the fast corner is 41.3 ps on
``cfg_rsp_data`` (37.4 ps before).

DRC draws
---------

With this run each level has passed every draw that its plan asks for on the layouts of
b983e29 and fa13009, which are the same: the slice its default draw and seeds 1 to 4, the
top its default draw and seeds 1 and 2. No marker lies outside the rules that stock blocks
break too. Each draw reads a fifth of its level's windows, independently of the others, so some
windows of either layout may still not have been read.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - result
     - stock markers
     - run
   * - slice
     - default
     - 58 of 289
     - PASS
     - 24,188 in 11 rules
     - this run (``--release``)
   * - slice
     - seed 1
     - 58 of 289
     - PASS
     - 22,918 in 9 rules
     - ``release_1_1_final``
   * - slice
     - seed 2
     - 58 of 289
     - PASS
     - 23,074 in 11 rules
     - ``release_1_1_final``
   * - slice
     - seed 3
     - 58 of 289
     - PASS
     - 23,118 in 11 rules
     - this run
   * - slice
     - seed 4
     - 58 of 289
     - PASS
     - 23,492 in 11 rules
     - this run
   * - top
     - default
     - 490 of 2,450
     - PASS
     - 769,331 in 14 rules
     - this run (``make signoff``)
   * - top
     - seed 1
     - 490 of 2,450
     - PASS
     - 774,600 in 14 rules
     - this run
   * - top
     - seed 2
     - 490 of 2,450
     - PASS
     - 774,098 in 13 rules
     - this run

A function miss after the release
---------------------------------

The README of release 1.1 listed a case found by reading the merge, without a test: an
older-epoch header whose rank compare meets a rollback that raises the floor past its PSN.
Commit af463f7 adds the slice run ``timeout_at_compare``, which reaches it from the ports. In
job 0 (fan-in 2, eight slots) a gap of rank a sets epoch 1 with floor 1, both ranks complete
PSNs 1 to 6, and rank a opens PSNs 7 and 8 in one tick. Slots 7 and 0 expire together and
the scrubber takes slot 0, so PSN 8 times out and the floor rises to 8 in epoch 2. Rank b's
PSN 7 in epoch 0 is held at the ingress and let go in the cycle of the scrubber's take, so
that its rank compare meets the rollback. A probe that the bench make file binds into the
slice counts that meeting, and the run fails if it never happens (seen failing with the
header moved one cycle later). The rules of *Interface* take the rollback first, so PSN 7,
below the new floor, is handled like a current one and completes slot 7. The RTL of release
1.1 gives::

    MISMATCH cycle 604: slice verdict drop-stale at cycle 604 for job 0 epoch 0 rank 1 psn 7 slot 7 (header at cycle 597), expected accept-complete
    MISMATCH cycle 615: slice verdict drop-stale at cycle 615 for job 0 epoch 2 rank 0 psn 8 slot 0 (header at cycle 608), expected accept-first
    MISMATCH cycle 619: slice verdict drop-stale at cycle 619 for job 0 epoch 2 rank 1 psn 7 slot 7 (header at cycle 612), expected drop-duplicate
    MISMATCH cycle 623: slice verdict drop-stale at cycle 623 for job 0 epoch 2 rank 1 psn 8 slot 0 (header at cycle 616), expected accept-complete
    MISMATCH cycle 625: unexpected NACK job 0 epoch 3 psn 7 rank 0 cause timeout at cycle 609

on seeds 1 to 6, in Verilator and in the four-state simulator. The stale verdict is judged
against the floor of the compare cycle, and a rollback after the compare only adds a cancel
at or above its new floor. Slot 7 stays open and times out again. With the header one cycle
earlier the rollback lands in the merge cycle, and the slice again gives drop-stale for PSN
7. Sign-off's bench has no probe and cannot place the header, so only ``make -f
tools/bench.mk bench-slice`` shows the miss. The reference model's random mode accepts the
slice's verdict, since it tries both orders of a timeout and a contribution that meet.

The same commit checks the top's timeout requests inside each slice against their slot's
start time in the run ``quiet_timeout`` (where the probe is bound), and spends the rollback
budget of every job with busy rollbacks in the run ``budget``. Both pass.

What was not run
----------------

- ``make formal`` was not run again here; its last run is that of ``release_1_1_final`` on
  the same RTL.

The pictures ``runs/are_top_routed.png``, ``runs/are_top_west.png`` and
``runs/are_slice_routed.png`` show the final layouts of b983e29. ``make
picture-slice-routed`` on this run's slice drew a file byte for byte equal to the committed
one. The top's pictures were not drawn again, and its figures equal those of b983e29.
