Release 1.1 sign-off in a clean clone
=====================================

The release commit 491b570 was cloned into a fresh folder beside the locked limits, with a
build folder of its own, and run as a new user would, with an empty HOME and only the
machine's tool variables set:

    env -i HOME=(empty) PATH=... FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
      make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

The flow rebuilt both levels from synthesis in 13 minutes, and the final DEF and GDS of both
levels came out byte for byte equal to those of the working tree's build, on which the own
checks, the extra DRC draws and the layout pictures were run. ``--record`` wrote the figures
of both levels to ``runs/signoff.csv``: the slice's equal the committed ones, and the top's
replace those of release 1.0. A first attempt with ``SIGNOFF_FLAGS="--release --record"``
stopped at once, because a release run compares the figures with the record and cannot
write it.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - ``make signoff``, slice
     - SIGNOFF PASS are_slice: 28 passed
     - 18 minutes
   * - ``make signoff``, top
     - SIGNOFF PASS are_top: 29 passed
     - about an hour, most of it in DRC
   * - ``make signoff``, own checks
     - 7 passed; ``reset_x_slice`` and ``reset_x_top`` failed (``out_first`` unknown in reset); ``make signoff`` exit 2
     -
   * - ``signoff run signoff/are_slice.toml --release``
     - SIGNOFF PASS are_slice: 29 passed (the record compared too)
     -
   * - ``signoff run signoff/are_top.toml --release``
     - not run (see below)
     -

Excerpts of the slice's report::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed      0.589 % VDD, 0.506 % VSS (at most 1)
    PASS  drc          3 of 3 items passed      58 of 289 windows
    PASS  mutants      2 of 2 items passed      28 of 30, 20 of 20 (survivors 4 and 11)
    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of the top's report::

    PASS  slack        36 of 36 items passed    setup +24.1 ps (SS), hold +8.2 ps (FF)
    PASS  ir           2 of 2 items passed      1.797 % VDD, 1.678 % VSS (at most 2)
    PASS  drc          3 of 3 items passed      490 of 2450 windows, 769,423 markers in 13 stock rules
    PASS  mutants      2 of 2 items passed      28 of 30, 19 of 20 (survivors 17, 22, 110)
    SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks of the same run::

    scan_flush_slice: PASS 8 chains flushed, 874 to 875 cells
    scan_flush_chip: PASS 67 chains flushed, 3 to 1383 cells
    reset_x_top: FAIL s0_out_first is X at cycle 5 (reset released at 32)
    reset_x_slice: FAIL out_first is X at cycle 2 (reset released at 16)
    flat_timing: PASS setup 34.8 ps slow, 207.6 ps fast, hold 26.2 ps slow, 1.0 ps fast, clk insertion 576.0 ps, spread 88.3 ps
    slvt_share: PASS are_slice 0.8%, are_top 3.2%, chip 1.0% (limit 35%)
    ir_sum: PASS VDD 2.39%, VSS 2.18% (limit 3%)
    cell_classes_slice: PASS 37003 cells: 6997 registers, 341 clock, 16 gates, 2512 hold, 1116 port, 26021 logic, 3299 taps, 56298 fill
    cell_classes_top: PASS 20204 cells: 2767 registers, 434 clock, 112 gates, 4127 hold, 7860 port, 4904 logic, 10997 taps, 110538 fill

The four-state reset check fails because the egress queue's first and last flags have no reset
and reach ``out_first`` and ``out_last`` through the port mux while ``out_valid`` is low. The
benches never read them then, and *Interface* defines them only with ``out_valid`` high, but the
check holds every control output to a known value from a few cycles into reset. Resetting the
flags, or gating the mux with ``out_valid``, fixes it; the RTL change and the sign-off after it
were not made in this session.

What was not run
----------------

The top's ``--release`` run was not made. The slice's ran in the clean clone after its plain run. The top's record check needs the top's figures that the
run above wrote, which come with the commit after the release commit, and a full run of the
top takes about an hour here, most of it in DRC, which did not fit the session. The plain
run of the release commit passed every check of the top with nothing pending, and the release
bars add to it only that an open item fails. Of the top's extra DRC draws, seed 1 was stopped
after 114 of its 490 windows to leave the machine to the clean clone, and seed 2 was not run.
