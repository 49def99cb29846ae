Release 1.5: four function faults mended, both levels laid out again and signed off in a clean clone
====================================================================================================

Release 1.5 mends four faults of release 1.4 that directed bench runs showed, each against a
rule of *Interface*, and lays both levels out again from synthesis. Commit ca90ee1 is the main
branch with the four mends (67d1db0, b8d0c20, abeec33, 0b233f5), their directed runs and
``timeout_at_compare`` in the sign-off list (c21eccd, b085a90), the top ECO's slew repair with
``scan_en`` freed (fe2ab4e), ``VERSION`` at 1.5 (87ca552), the proof harness's wider time
(9e9f6bd) and both levels' figures in ``runs/signoff.csv`` (ca90ee1). It was cloned into a fresh
folder beside the locked limits, with a build folder of its own, and run with an empty HOME and
only the machine's tool variables set::

    env -i HOME=(empty) PATH=... FLOW_HOME=... PDK_ROOT=... PYTHON_EXE=... \
      make signoff THREADS=8 SIGNOFF_JOBS=8

Faults and mends
----------------

The cause and the failing run of each fault are in the commit messages.

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - directed run, before and after
   * - at divisor 1 a slot with a timeout near 1,023 ticks never timed out, because its 10-bit age stood at the timeout for fewer ticks than a scrubber round and then wrapped
     - the slice time and the slot's start time are 27 bits, in the slot word's 17 bits that nothing read; the scrubber compares the high parts for equality
     - ``timeout_near_wrap``: 1 of 16 slots timed out, then 16 of 16 within the bound
   * - a timeout rollback whose first stage fell in a contribution's commit cycle cancelled nothing, so a gap gave drop-gap and a second rollback
     - the commit takes that cycle's update into its cancel, rolled-back flag, rank epoch, rebase and retry stop
     - ``timeout_at_commit``: drop-gap and NACK epoch 2 at -4 cycles, then the rules' outcome at every offset
   * - a retry was granted in its job's rollback cycle and repeated the rollback's NACK
     - the job is left out of the retry decision in that cycle
     - ``retry_at_rollback``: an extra retry at 7 and 8 cycles, then none
   * - NACKs of a job queued before a write of that job left after the write's response
     - the response waits until every such NACK has left the port: a slice's ``jt_done`` waits for its queue and the credits of its sent records of the job, the job table for the port queue
     - top ``rewrite_nack``: 10 late NACKs in 9 writes, then none
   * - ``timeout_at_compare`` needed a probe and ran in no gate
     - it finds the rollback's cycle from the ports and is in sign-off's list
     - fails with the release 1.1 merge, passes on the present one

The first layout of the mended RTL failed two ways before this release. A compare of the written
job against each of the 32 records in the top's NACK FIFOs left 943 detailed-route violations in
the west strip's mouth, and 538 with the compare registered beside each record; the credit
ledger in the slice's link took that check out of the top, and the top then routed clean. A
27-bit borrow chain after the slot SRAM's read missed setup by 5 ps at placement, and the
scrubber now compares the high parts for equality. On the next layout sign-off's electrical
check found ten SE pins of the NACK merge's FIFO 0 at 347 ps against 320 ps, because the top's
ECO stage repaired slew with ``scan_en`` held; with it freed the same layout passed (commit
fe2ab4e).

A first clean clone of 87ca552 rebuilt both levels and passed every check of the slice's
sign-off but the record, whose figures had moved (cell area 5,578.9 against 5,410.2 um2, setup
+33.6 against +70.5 ps, 31,579 cells against 30,540). It was stopped during the top's DRC, after
every other check of the top had passed. ``--record`` on its layouts (the checks size, placement,
slack, routing, power, constrained and exceptions, in a second clone of 87ca552 on the same
build) wrote both levels' figures, committed as ca90ee1. The clone of ca90ee1 below is the
release run.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - ``make signoff``, slice
     - SIGNOFF PASS are_slice: 29 passed (the record compared, 24 of 24)
     - DRC 871 s
   * - ``make signoff``, top
     - SIGNOFF PASS are_top: 30 passed (the record compared, 20 of 20)
     - DRC 2,188 s
   * - ``make signoff``, own checks
     - 8 passed, 1 failed (``flat_timing``, hold -0.01 ps at the fast corner); ``make signoff`` ended with an error
     - 70 minutes in all
   * - slice ``--only drc --seed 1`` to ``--seed 4``, ``-j 2`` each, on the build of the clone of 87ca552
     - drc PASS at each, 58 of 289 windows, 25,054, 24,339, 24,923 and 24,350 markers in 11 stock rules
     - 942 s, 867 s, 830 s and 824 s
   * - ``make views HANDOFF_RUN=release_1_5``, ``make check-views``, ``make pin-order``, same build
     - every interface within its budget at the slow, fast and typical corners; the bad input (``views_late_ingress``) fails as it must; both pin CSVs unchanged
     - 99 s together
   * - ``make hold-causes``, same build
     - top 290 cells of the hold class, none surplus; slice 1,452, 55 surplus (46 by more than 1 ps, the largest by 6.2 ps)
     - 34 s
   * - ``.ci/run`` in a fresh clone of ca90ee1, empty HOME
     - 9 passed, 0 failed
     - 12.3 minutes
   * - ``make formal`` on 9e9f6bd
     - 6 tasks proved, the 2 tasks that must fail failed
     - 3.4 minutes

The clone of 87ca552 and the clone of ca90ee1 built byte-identical GDS at both levels (top
``0e967c78...``, slice ``6b48d6bf...``), so the DRC draws, views, pictures and hold report made
on the first build read the release layouts.

From the log of ``make signoff``::

    PASS  mutants      2 of 2 items passed, 915 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS are_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1666 s
            note: survivor 10 (all): rtl/are_fifo.sv:60: bit 1 of a constant inverted in 'entries[entry]', in the logic of u_slice6.u_rollback.u_nack_queue.contents ...
            note: survivor 17 (all): rtl/are_slice.sv:293: u_slice3.u_rollback.arrival_pending stuck at 0
            note: survivor 91 (control): rtl/are_merge.sv:298: u_slice4.u_merge.rolled_back_now stuck at 0
    PASS  drc          3 of 3 items passed, 2188 s
            note: 762143 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: FAIL setup 32.9 ps slow, 189.3 ps fast, hold 29.8 ps slow, -0.0 ps fast, clk insertion 568.0 ps, spread 92.7 ps
    slvt_share: PASS are_slice 2.0%, are_top 2.4%, chip 2.0% (limit 35%)
    ir_sum: PASS VDD 2.28%, VSS 2.15% (limit 3%)
    cell_classes_slice: PASS 36934 cells: 7049 registers, 421 clock, 16 gates, 1452 hold, 1134 port, 26862 logic, 3299 taps, 54588 fill
    cell_classes_top: PASS 17398 cells: 2768 registers, 396 clock, 112 gates, 290 hold, 8697 port, 5135 logic, 10997 taps, 109847 fill
    8 passed, 1 failed

The flat check's failing path, at the fast corner::

    Startpoint: nack_ready (input port clocked by clk)
    Endpoint: u_nack_merge.nack_valid$_SDFF_PP0_
      335.8   input external delay, from the engine's mean arrival
      435.3   data arrival time, through a hold cell and a buffer
      435.3   data required time (clock at 420.6 ps, 8.0 ps uncertainty, 6.8 ps hold)
        0.0   slack (VIOLATED), -0.01 ps
    flat_timing: mean arrival with derate at the fast corner: top 376.0 ps (2765 registers),
      slices 360.6 ps (56496), chip 361.3 ps, top less chip +14.7 ps

The ECO stage's balance read the same offset (``top less aim +15.6 ps`` at both corners) and,
with no delay left in the top's trees, added none. The 12 ps input margin of the top's ECO was
set for an offset of about 5 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (8d034ea)
     - release 1.5 (ca90ee1)
   * - slice setup (SS), hold (FF)
     - +70.5 ps, +6.8 ps
     - +33.6 ps, +5.8 ps
   * - top setup (SS), hold (FF)
     - +34.0 ps, +8.4 ps
     - +37.2 ps, +8.3 ps
   * - flat setup (SS), hold (FF)
     - +36.6 ps, +8.3 ps
     - +32.9 ps, -0.01 ps
   * - top's registers against the chip's mean clock arrival (SS, FF)
     - +1.6 ps, +4.7 ps
     - +12.5 ps, +14.7 ps
   * - flat insertion, spread
     - 578.0 ps, 81.9 ps
     - 568.0 ps, 92.7 ps
   * - trunk to the slice pins (SS)
     - 341.8 to 351.7 ps
     - 340.7 to 353.7 ps
   * - IR drop, slice (VDD, VSS), top (VDD, VSS), chip sum
     - 0.47%, 0.48%; 1.79%, 1.67%; 2.25%, 2.14%
     - 0.48%, 0.48%; 1.80%, 1.68%; 2.28%, 2.15%
   * - hold cells, slice and top
     - 1,121 and 260
     - 1,452 and 290
   * - cells besides taps and fill, slice and top
     - 35,552 and 17,292
     - 36,934 and 17,398
   * - synthesized cells, slice and top
     - 30,540 and 5,535
     - 31,579 and 5,602
   * - cell area, slice and top
     - 5,410.2 and 2,255.4 um2
     - 5,578.9 and 2,320.8 um2
   * - wire length, slice and top
     - 388,280 and 353,320 um
     - 384,924 and 353,706 um
   * - power with the workload (TT), slice and the top with its slices (estimates)
     - 80.88 and 652.6 mW
     - 81.30 and 656.0 mW
   * - mutants, default draws, slice and top
     - 29 of 30 and 29 of 30
     - 30 of 30 and 28 of 30 (control draws 20 of 20 and 18 of 20)
   * - coverage, slice lines and branches
     - above 98%
     - 99.5% and 99.1%

.. image:: release_1_5_top_routed.png
   :alt: the routed top of release 1.5

What was not run or is open
---------------------------

- Flat hold misses by 0.01 ps at the fast corner (above), so release 1.5 is not signed off by
  the project's rule. No attempt at it was made in this release.
- ``signoff run --release`` was not run at either level.
- The top's DRC was drawn once (the default draw); no seed was run at the top.
- The top's mutant survivors 10, 91 and 101 have no catching run yet; 17 is answered by the
  proof as before.
- The slice keeps 55 surplus hold cells (``make hold-causes``); the cause was not traced.
- The control draws of mutants (``--seed``) were not run.
