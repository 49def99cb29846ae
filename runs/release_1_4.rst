Release 1.4: sign-off in a clean clone of 8d034ea, with the release bars
========================================================================

Commit 8d034ea is the main branch after run ``hold_rework``, with ``VERSION`` at 1.4 and both
levels' figures in ``runs/signoff.csv`` from that run's ``--record``. It was cloned into a fresh
folder beside the locked limits, with a build folder of its own, and run as a new user would,
with an empty HOME and only the machine's tool variables set::

    env -i HOME=(empty) PATH=... FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
      make signoff THREADS=8 SIGNOFF_JOBS=8

The flow rebuilt both levels from synthesis, and both sign-offs compared their figures with
the record. The top's GDS came out byte for byte equal to that of run ``hold_rework`` (SHA-256
``da7e0571...``) and so did the slice's (``7fa8f0d3...``), so the extra DRC draws, which ran on
the build of run ``hold_rework`` beside this one, read the release layouts. Then each level ran
with the release bars (``signoff run signoff/NAME.toml --release -j 8``, each with its own
``--out``, one after the other). ``make views HANDOFF_RUN=release_1_4``, ``make check-views``
and ``make pin-order`` ran in the same clone after ``make signoff``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - ``make signoff``, slice
     - SIGNOFF PASS are_slice: 29 passed (the record compared, 24 of 24)
     - DRC 676 s
   * - ``make signoff``, top
     - SIGNOFF PASS are_top: 30 passed (the record compared, 20 of 20)
     - DRC 2,092 s
   * - ``make signoff``, own checks
     - 9 passed, 0 failed; ``make signoff`` ended without an error
     - 57 minutes in all
   * - ``signoff run signoff/are_top.toml --release -j 8``
     - SIGNOFF PASS are_top: 30 passed (the record compared, 20 of 20)
     - 34 minutes, DRC 2,021 s
   * - ``signoff run signoff/are_slice.toml --release -j 8``
     - SIGNOFF PASS are_slice: 29 passed (the record compared, 24 of 24)
     - 10 minutes, DRC 507 s
   * - top ``--only drc --seed 1`` to ``--seed 4``, ``-j 3`` each
     - drc PASS at each, 490 of 2,450 windows, 766,812, 764,513, 760,347 and 763,518 markers in 13 stock rules
     - 4,198 s, 4,069 s, 3,867 s and 3,802 s
   * - slice ``--only drc --seed 1`` to ``--seed 4``, ``-j 2`` or ``-j 3`` each
     - drc PASS at each, 58 of 289 windows, 24,951, 23,433, 24,033 and 24,261 markers in 11 stock rules
     - 572 s, 700 s, 713 s and 706 s
   * - ``make views``, ``make check-views``
     - every interface within its budget at the slow, fast and typical corners, the same margins as run ``hold_rework``; the bad input (``views_late_ingress``) fails as it must
     - 55 s and 40 s
   * - ``make pin-order``
     - both CSVs unchanged
     -

From the log of ``make signoff``::

    PASS  drc          3 of 3 items passed, 676 s
            note: 24908 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 745 s
            note: survivor 11 (all): rtl/are_fifo.sv:51: u_rollback.u_nack_queue.count[3] stuck at 0 ...
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS are_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1285 s
            note: survivor 17 (all): rtl/are_slice.sv:293: u_slice3.u_rollback.arrival_pending stuck at 0
    PASS  drc          3 of 3 items passed, 2092 s
            note: 765244 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS setup 36.6 ps slow, 213.6 ps fast, hold 26.4 ps slow, 8.3 ps fast, clk insertion 578.0 ps, spread 81.9 ps
    slvt_share: PASS are_slice 1.5%, are_top 0.6%, chip 1.5% (limit 35%)
    ir_sum: PASS VDD 2.25%, VSS 2.14% (limit 3%)
    cell_classes_slice: PASS 35552 cells: 7006 registers, 335 clock, 16 gates, 1121 hold, 1133 port, 25941 logic, 3299 taps, 56557 fill
    cell_classes_top: PASS 17292 cells: 2767 registers, 425 clock, 112 gates, 260 hold, 8702 port, 5026 logic, 10997 taps, 108603 fill
    9 passed, 0 failed

Figures
-------

The figures equal those of run ``hold_rework``, whose record this run compared.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (052eff5)
     - release 1.4 (8d034ea)
   * - slice setup (SS), hold (FF)
     - +43.8 ps, +10.0 ps
     - +70.5 ps, +6.8 ps
   * - top setup (SS), hold (FF)
     - +27.9 ps, +7.8 ps
     - +34.0 ps, +8.4 ps
   * - flat setup (SS), hold (FF)
     - +26.2 ps, +7.4 ps
     - +36.6 ps, +8.3 ps
   * - top's registers against the chip's mean clock arrival (SS, FF)
     - -0.8 ps, +5.1 ps
     - +1.6 ps, +4.7 ps
   * - flat insertion, spread
     - 586.6 ps, 81.4 ps
     - 578.0 ps, 81.9 ps
   * - IR drop, slice (VDD, VSS), top (VDD, VSS), chip sum
     - 0.47%, 0.48%; 1.80%, 1.68%; 2.26%, 2.15%
     - 0.47%, 0.48%; 1.79%, 1.67%; 2.25%, 2.14%
   * - hold cells, slice and top
     - 1,906 and 7,674
     - 1,121 and 260
   * - cells besides taps and fill, slice and top
     - 36,337 and 22,338
     - 35,552 and 17,292
   * - cell area, slice and top
     - 5,490.5 and 2,614.1 um2
     - 5,410.2 and 2,255.4 um2
   * - wire length, slice and top
     - 388,628 and 357,258 um
     - 388,280 and 353,320 um
   * - power with the workload (TT), slice and the top with its slices (estimates)
     - 81.24 and 656.2 mW
     - 80.88 and 652.6 mW
   * - top's input hold margins in its views, ingress and configuration (FF)
     - +42.3 ps, +43.7 ps
     - +39.3 ps, +39.9 ps
   * - mutants, default draws, both levels
     - 29 of 30
     - 29 of 30 (the same survivors, 11 and 17, which the proof answers)

What was not run
----------------

- ``--record`` was not run again on the release: the record that ``make signoff`` compared is
  the one that run ``hold_rework`` wrote on the same layouts.
- The extra DRC draws ran on the build of run ``hold_rework``, whose GDS equal the release's,
  not in the clean clone.
- The proof (``make formal``) was not run again; the RTL is that of release 1.3, where it ran.
- The control draws of mutants (``--seed``) were not run on this release.
