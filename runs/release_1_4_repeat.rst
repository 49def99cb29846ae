Release 1.4 rebuilt on a second machine, and four more DRC draws at each level
==============================================================================

The machine that ran ``release_1_4`` was replaced by a new one of the same kind, with an empty
cache. Commit 8d034ea (release 1.4) was cloned again into a fresh folder beside the locked
limits, with a new, empty build folder, and run as in ``release_1_4``::

    env -i HOME=(empty) PATH=... FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
      make signoff THREADS=8 SIGNOFF_JOBS=8

Then, on the GDS of that run, each level drew four more fifths of its DRC windows
(``signoff run signoff/NAME.toml --only drc --seed N``, seeds 5 to 8, each with its own
``--out``; the top's four side by side at ``-j 3``, the slice's one after another at ``-j 2``).
``make formal`` ran on the same RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - ``make signoff``, slice
     - SIGNOFF PASS are_slice: 29 passed (the record compared, 24 of 24)
     - DRC 537 s
   * - ``make signoff``, top
     - SIGNOFF PASS are_top: 30 passed (the record compared, 20 of 20)
     - DRC 1,838 s
   * - ``make signoff``, own checks
     - 9 passed, 0 failed; ``make signoff`` ended without an error
     - 48 minutes in all
   * - the GDS of both levels
     - byte for byte equal to those of runs ``hold_rework`` and ``release_1_4``: SHA-256
       ``da7e0571...`` (top) and ``7fa8f0d3...`` (slice)
     -
   * - top ``--only drc --seed 5`` to ``--seed 8``, ``-j 3`` each
     - drc PASS at each, 490 of 2,450 windows, 768,454, 758,734, 771,090 and 760,612 markers in 13 stock rules
     - 3,394 s, 3,236 s, 3,242 s and 3,366 s
   * - slice ``--only drc --seed 5`` to ``--seed 8``, ``-j 2`` each
     - drc PASS at each, 58 of 289 windows, 24,389, 25,511, 25,189 and 25,897 markers in 10 or 11 stock rules
     - 755 s, 820 s, 779 s and 770 s
   * - ``make formal``
     - six tasks proved, and the two that must fail (``mutant_nack_6``, ``no_nack_room``) failed
     - 2 minutes

The figures of both sign-offs equal those of run ``release_1_4``, whose record they compared:
slice setup +70.5 ps and hold +6.8 ps, top +34.0 and +8.4 ps, flat timing +36.6 and +8.3 ps
with 578.0 ps of insertion, IR drop 2.25% (VDD) and 2.14% (VSS) for the chip, 1,121 hold cells
a slice and 260 in the top.

From the log of ``make signoff``::

    PASS  drc          3 of 3 items passed, 537 s
            note: 24908 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS are_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1838 s
            note: 765244 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS setup 36.6 ps slow, 213.6 ps fast, hold 26.4 ps slow, 8.3 ps fast, clk insertion 578.0 ps, spread 81.9 ps
    cell_classes_slice: PASS 35552 cells: 7006 registers, 335 clock, 16 gates, 1121 hold, 1133 port, 25941 logic, 3299 taps, 56557 fill
    cell_classes_top: PASS 17292 cells: 2767 registers, 425 clock, 112 gates, 260 hold, 8702 port, 5026 logic, 10997 taps, 108603 fill
    9 passed, 0 failed

What this adds, and what it does not
------------------------------------

- The flow rebuilds both levels to the same bytes on another machine of the kind, at eight
  threads, so that the DRC draws of run ``release_1_4`` and of this run read one layout.
- Each level has now passed nine draws of a fifth of its windows (the default draw and seeds
  1 to 8). The draws are independent, and the command names the windows of a draw only by its
  own count, so which windows no draw has read is not known; if each draw takes its fifth at
  random, about 13% of the windows (0.8 to the ninth) are left unread, against 33% after five.
- ``signoff run --release``, ``make views``, ``make check-views`` and ``make pin-order`` were not
  run again: the GDS and the figures equal those on which run ``release_1_4`` ran them.
