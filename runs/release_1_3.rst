Release 1.3: sign-off with the release bars in a clean clone of 052eff5
=======================================================================

Commit 052eff5 is the main branch after runs ``hold_margin`` and ``top_clock_trim``, with
``VERSION`` at 1.3 and both levels' figures in ``runs/signoff.csv``. It was cloned into a
fresh folder beside the locked limits, with a build folder of its own, and run as a new user
would, with an empty HOME and only the machine's tool variables set::

    env -i HOME=(empty) PATH=... FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
      make signoff THREADS=8 SIGNOFF_JOBS=8

The flow rebuilt both levels from synthesis, and both sign-offs compared their figures with
the record. The top's GDS came out byte for byte equal to that of run ``hold_margin`` (SHA-256
``f4f506de...``) and the slice's to that of release 1.2 (``43669c88...``), so the top's extra
DRC draws, which ran on the build of run ``hold_margin`` beside this one, read the release
layout, and the slice's draws of release 1.2 (default and seeds 1 to 4) read the slice of
this one. Then each level ran with the release bars (``signoff run signoff/NAME.toml
--release -j 8``, each with its own ``--out``, one after the other). ``make views
HANDOFF_RUN=release_1_3``, ``make check-views`` and ``make pin-order`` ran in the same clone
after ``make signoff``.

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
     - DRC 1,912 s
   * - ``make signoff``, own checks
     - 9 passed, 0 failed; ``make signoff`` exit 0
     - 50 minutes in all
   * - ``signoff run signoff/are_top.toml --release -j 8``
     - SIGNOFF PASS are_top: 30 passed (the record compared, 20 of 20)
     - 32 minutes, DRC 2,009 s
   * - ``signoff run signoff/are_slice.toml --release -j 8``
     - SIGNOFF PASS are_slice: 29 passed (the record compared, 24 of 24)
     - 13 minutes
   * - top ``--only drc --seed 1`` and ``--seed 2``, ``-j 3`` each
     - drc PASS at both, 490 of 2,450 windows, 770,199 and 766,694 markers in 13 stock rules
     - 3,546 s and 3,378 s
   * - ``make views``, ``make check-views``
     - every interface within its budget at the slow, fast and typical corners; the bad input (``views_late_ingress``) fails as it must
     - 39 s and 38 s
   * - ``make pin-order``
     - both CSVs unchanged
     -

From the log of ``make signoff``::

    PASS  mutants      2 of 2 items passed, 644 s
            note: survivor 11 (all): rtl/are_fifo.sv:51: u_rollback.u_nack_queue.count[3] stuck at 0 ...
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS are_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1121 s
            note: survivor 17 (all): rtl/are_slice.sv:293: u_slice3.u_rollback.arrival_pending stuck at 0
    PASS  drc          3 of 3 items passed, 1912 s
            note: 766989 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS setup 26.2 ps slow, 204.9 ps fast, hold 26.4 ps slow, 7.4 ps fast, clk insertion 586.6 ps, spread 81.4 ps
    ir_sum: PASS VDD 2.26%, VSS 2.15% (limit 3%)
    cell_classes_top: PASS 22338 cells: 2767 registers, 409 clock, 112 gates, 7674 hold, 6233 port, 5143 logic, 10997 taps, 110788 fill
    9 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (cc09a81)
     - release 1.3 (052eff5)
   * - slice setup (SS), hold (FF)
     - +43.8 ps, +10.0 ps
     - +43.8 ps, +10.0 ps
   * - top setup (SS), hold (FF)
     - +29.7 ps, +7.8 ps
     - +27.9 ps, +7.8 ps
   * - flat setup (SS), hold (FF)
     - +27.3 ps, +7.8 ps
     - +26.2 ps, +7.4 ps
   * - top's registers against the chip's mean clock arrival (SS, FF)
     - -0.8 ps, +5.1 ps
     - -0.8 ps, +5.1 ps
   * - flat insertion, spread
     - 586.6 ps, 81.4 ps
     - 586.6 ps, 81.4 ps
   * - IR drop, slice (VDD, VSS), top (VDD, VSS), chip sum
     - 0.47%, 0.48%; 1.80%, 1.68%; 2.26%, 2.15%
     - 0.47%, 0.48%; 1.80%, 1.68%; 2.26%, 2.15%
   * - hold buffers, slice and top
     - 1,906 and 8,691
     - 1,906 and 7,674
   * - top cells besides taps and fill, cell area, power
     - 23,355, 2,673.4 um2, 656.35 mW
     - 22,338, 2,614.1 um2, 656.20 mW
   * - top's input hold margins in its views, ingress and configuration (FF)
     - +47.7 ps, +47.5 ps
     - +42.3 ps, +43.7 ps
   * - mutants, default and control draws, both levels
     - 29 of 30 and 20 of 20
     - 29 of 30 and 20 of 20

What was not run
----------------

- ``--record`` was not run again on the release: the record that ``make signoff`` compared
  is the one written by runs ``merge_stale_at_commit`` (slice) and ``hold_margin`` (top) on
  the same layouts.
- The top's extra DRC draws ran on the build of run ``hold_margin``, whose GDS equals the
  release's, not in the clean clone. The slice's extra draws were not run again: its GDS is
  that of release 1.2, where they passed.
- The proof (``make formal``) was not run again; the RTL is that of run
  ``merge_stale_at_commit``, where it ran.
