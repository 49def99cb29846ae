Landing checks side by side
===========================

The landing checks (``make ci``, which ``.ci/run`` calls) ran their nine steps one after
another, and a clean clone of commit 235aacd took 49 minutes with an empty HOME on a loaded
machine, against the specification's aim of 20. The two levels' function checks (bench,
coverage and mutants) took most of it, and the slice's flow ran twice over, once through
placement and once through its views for the top's early checks.

The steps now run side by side in four lanes of at most 15 threads in all, each step in a
make of its own with its own thread count, and a step that needs another waits for it and
fails at once if it failed. Nothing was dropped. The Makefile's "landing checks" section
gives the lanes:

.. list-table::
   :header-rows: 1

   * - lane
     - steps, in order
     - threads
   * - 1
     - ``ci-function-top``
     - 5
   * - 2
     - ``ci-function-slice``
     - 3
   * - 3
     - ``place-slice``, ``early-top``, ``check-floorplan-top``
     - 5
   * - 4
     - ``check-floorplan``, ``check-shape``, ``equiv-slice``, ``early-slice``
     - 2

The flow steps of the landing checks run at 5 threads, so their slice is placed and routed
apart from the 8-thread build that sign-off reads; the equivalence proof and the early checks
are of that build.

Runs
----

Each run is ``.ci/run`` in a fresh clone with an empty build folder, started with an empty
environment apart from ``PATH`` and the kit's locations, and an empty HOME.

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - time
     - note
   * - 235aacd (steps one after another)
     - 9 passed
     - 49 min
     - on a loaded machine
   * - fa6c95d (lanes)
     - 8 passed, 1 failed
     - 805 s (13.4 min)
     - alone on the machine; ``check-floorplan`` failed on the chain trace, which stopped at an inverter pair that the placement's new setup repair had laid on a chain
   * - 6f7af55 (lanes, chain trace through inverter pairs)
     - 9 passed
     - 794 s (13.2 min)
     - alone on the machine

Step times of the run of commit fa6c95d: ``place-slice`` 54 s, ``check-floorplan`` 124 s,
``check-shape`` 6 s, ``equiv-slice`` 21 s, ``ci-function-slice`` 536 s, ``early-slice``
370 s, ``early-top`` 432 s, ``check-floorplan-top`` 7 s, ``ci-function-top`` 799 s. The top's
function checks, with its mutants, set the total.
