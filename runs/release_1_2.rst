Release 1.2: sign-off with the release bars in a clean clone of cc09a81
=======================================================================

Commit cc09a81 is the main branch after runs ``merge_stale_at_commit``,
``held_duplicate_epoch_wrap`` and ``top_clock_aim``, with ``VERSION`` at 1.2 and both
levels' figures in ``runs/signoff.csv``. It was cloned into a fresh folder beside the locked
limits, with a build folder of its own, and run as a new user would, with an empty HOME and
only the machine's tool variables set::

    env -i HOME=(empty) PATH=... FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
      make signoff THREADS=8 SIGNOFF_JOBS=8

The flow rebuilt both levels from synthesis, and both sign-offs compared their figures with
the record. Both GDS files came out byte for byte equal to those of run ``top_clock_aim``
(SHA-256 ``02e2c870...`` for the top, ``43669c88...`` for the slice), so the extra DRC draws,
which ran on that build beside this one, read the release layouts. Then each level ran with
the release bars (``signoff run signoff/NAME.toml --release -j 8``, each with its own
``--out``, one after the other). ``make views HANDOFF_RUN=release_1_2``, ``make
check-views`` and ``make pin-order`` ran in the same clone after ``make signoff``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - ``make signoff``, slice
     - SIGNOFF PASS are_slice: 29 passed (the record compared, 24 of 24)
     -
   * - ``make signoff``, top
     - SIGNOFF PASS are_top: 30 passed (the record compared, 20 of 20)
     - DRC 2,046 s
   * - ``make signoff``, own checks
     - 9 passed, 0 failed; ``make signoff`` exit 0
     - 55 minutes in all
   * - ``signoff run signoff/are_slice.toml --release -j 8``
     - SIGNOFF PASS are_slice: 29 passed (the record compared, 24 of 24)
     - 12 minutes
   * - ``signoff run signoff/are_top.toml --release -j 8``
     - SIGNOFF PASS are_top: 30 passed (the record compared, 20 of 20)
     - 32 minutes, DRC 1,887 s
   * - slice ``--only drc --seed 1`` to ``--seed 4``, ``-j 2`` each
     - drc PASS at every seed, 58 of 289 windows, 24,526, 23,307, 24,177 and 24,016 markers in 11 stock rules
     - 826 to 910 s each
   * - top ``--only drc --seed 1`` and ``--seed 2``, ``-j 3`` each
     - drc PASS at both, 490 of 2,450 windows, 770,292 and 766,783 markers in 13 stock rules
     - 3,808 s and 3,632 s
   * - ``make views``, ``make check-views``
     - every interface within its budget at the slow, fast and typical corners; the bad input (``views_late_ingress``) fails as it must
     -
   * - ``make pin-order``
     - both CSVs unchanged
     -

From the log of ``make signoff``::

    PASS  mutants      2 of 2 items passed, 731 s
            note: survivor 11 (all): rtl/are_fifo.sv:51: u_rollback.u_nack_queue.count[3] stuck at 0 ...
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS are_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2046 s
            note: 766981 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS setup 27.3 ps slow, 204.9 ps fast, hold 26.4 ps slow, 7.8 ps fast, clk insertion 586.6 ps, spread 81.4 ps
    cell_classes_top: PASS 23355 cells: 2767 registers, 409 clock, 112 gates, 8691 hold, 6233 port, 5143 logic, 10997 taps, 110330 fill
    9 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (fa13009)
     - release 1.2 (cc09a81)
   * - slice setup (SS), hold (FF)
     - +45.1 ps, +11.1 ps
     - +43.8 ps, +10.0 ps
   * - top setup (SS), hold (FF)
     - +25.6 ps, +8.3 ps
     - +29.7 ps, +7.8 ps
   * - flat setup (SS), hold (FF)
     - +31.1 ps, +8.3 ps
     - +27.3 ps, +7.8 ps
   * - top's registers against the chip's mean clock arrival (SS, FF)
     - +5.2 ps, +10.0 ps
     - -0.8 ps, +5.1 ps
   * - flat insertion, spread
     - 546.1 ps, 86.0 ps
     - 586.6 ps, 81.4 ps
   * - IR drop, slice (VDD, VSS), top (VDD, VSS), chip sum
     - 0.57%, 0.66%; 1.81%, 1.69%; 2.37%, 2.35%
     - 0.47%, 0.48%; 1.80%, 1.68%; 2.26%, 2.15%
   * - hold buffers, slice and top
     - 2,497 and 1,829
     - 1,906 and 8,691
   * - mutants, default and control draws, both levels
     - 29 of 30 and 20 of 20
     - 29 of 30 and 20 of 20

What was not run
----------------

- ``--record`` was not run again on the release: the record that ``make signoff`` compared
  is the one written by runs ``merge_stale_at_commit`` (slice) and ``top_clock_aim`` (top)
  on the same layouts.
- The extra DRC draws ran on the build of run ``top_clock_aim``, whose GDS files equal the
  release's, not in the clean clone.
- The proof (``make formal``) was not run again; the RTL is that of run
  ``merge_stale_at_commit``, where it ran.
