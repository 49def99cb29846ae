Merge: the stale rule judged at the commit
==========================================

The slice run ``timeout_at_compare`` (commit af463f7, see run ``release_1_1_release``)
showed that release 1.1 drops a contribution as stale when a timeout rollback raises the
floor past its PSN between its rank compare and its commit, where the rules of *Interface*
("Timeouts and retries") handle it like a current one. The merge registered the stale rule
with the epoch and floor of the compare cycle, and a rollback after the compare only added a
cancel for PSNs at or above its new floor.

Fix
---

Commit cafe5d1 changes only ``are_merge``. The merge no longer turns a stale compare into a
verdict. It keeps the rank and slot verdict as for a current contribution and holds the
compare's stale bit. At the commit a contribution is stale when it was cancelled, or when the
compare found it stale and no rollback of its job has landed since. A contribution below
every new floor therefore keeps its duplicate, gap, busy or accept verdict and its writes.
Its rank is written in the new epoch, rebased to the lowest floor of the rollbacks since the
compare. Whether a floor lies below the held expected PSN is decided as each rollback lands,
from compares against both candidate floors, so the commit only selects registers. With no
rollback after the compare every write is as before.

*Specification* ("Slice pipeline") now says that such a contribution keeps its verdict and
that after several rollbacks its rank is rebased to the lowest of their floors.

Results on the RTL
------------------

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1
     - commit cafe5d1
   * - slice bench, every run of the bench make file
     - ``timeout_at_compare`` fails (drop-stale for PSN 7, expected accept-complete), the rest pass
     - all 13 pass; ``timeout_at_compare`` reports one timeout rollback in the held header's rank compare
   * - top bench, every run
     - pass
     - pass
   * - four-state simulator, slice runs ``timeout_at_compare``, ``retry,stall,late_duplicate,held_duplicate_rebase``, ``floor,walk``
     - ``timeout_at_compare`` fails
     - pass
   * - held header one cycle earlier (rollback in the merge cycle), a scratch build
     - drop-stale for PSN 7, then accept-complete for the resent PSN 7 where the rules give drop-duplicate
     - matches the model
   * - proof (the queue tasks, two at a time) and the protocol models
     - as expected
     - as expected: six proof tasks pass, ``mutant_nack_6`` and ``no_nack_room`` fail as designed; every model run as the make file expects
   * - synthesis of the slice
     - 30,503 cells, 6,997 registers
     - 30,553 cells, 7,006 registers
   * - placed slice, setup and hold (flow)
     - +76.5 ps, +17.7 ps
     - +72.9 ps, +17.0 ps; none of the new logic among the 20 worst paths

A first form compared the held expected PSN with the lowest floor at the commit, and that
compare became the slice's worst placed path (+54.9 ps into the rank SRAM's write data on the
early SRAM clock branch), so the decision moved to the cycles in which the rollbacks land.

Layout and sign-off
-------------------

Both levels were rebuilt from synthesis in a clean clone of the fix at eight threads, the top again after each flow change below. The
slice's figures moved outside the record's tolerance, so each level ran its sign-off with
``--record``, which judges every other check, and the own checks ran on those sign-off runs.

The slice, with ``signoff run signoff/are_slice.toml --record -j 8``::

    PASS  mutants      2 of 2 items passed, 626 s
            note: survivor 11 (all): rtl/are_fifo.sv:51: u_rollback.u_nack_queue.count[3] stuck at 0 ...
            note: survivor 93 (control): rtl/are_merge.sv:132: 'update_hits && (!rolled_back || floor_drops)' inverted as the condition of 'lowest_floor <= update_floor;' ...
            note: survivor 104 (control): rtl/are_merge.sv:123: u_merge.active stuck at 0 as the condition of 'end else if (active) begin', in the logic of u_merge.current_epoch
    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - slice figure
     - release 1.1
     - commit cafe5d1
   * - setup (SS), hold (FF)
     - +45.1 ps, +11.1 ps
     - +43.8 ps, +10.0 ps
   * - IR drop, the larger rail
     - 0.66%
     - 0.48%
   * - cell area, synthesized cells
     - 5,512.6 um2, 30,490
     - 5,490.4 um2, 30,540
   * - mean register arrival (tree stage)
     - 223.2 ps
     - 232.8 ps
   * - mutants, default and control draws
     - 29 of 30, 20 of 20
     - 29 of 30, 18 of 20, then 19 of 20 with the run below

Survivor 93 makes the lowest floor follow the rollback unit's floor output in every cycle.
That output keeps the last request's PSN, which is the right floor when one rollback lands,
so the runs missed it. The slice run ``held_duplicate_two_jobs`` (commit 240efbb) holds a
late duplicate of job 0 across a timeout of job 0 and then one of job 1. The mutant then
rebases job 0's rank to job 1's floor and gives drop-gap and drop-stale where the rules give
accept-first and accept-complete. The run passes on the RTL in both simulators, and with it
in sign-off's bench the slice's bench, coverage, gate-level and mutant checks passed again
(``--only lock,design,bench,coverage,mutants,gatesim``, 6 passed, control draw 19 of 20).

Survivor 104 freezes only ``current_epoch`` once the header has started. The compare is not
affected (a rollback in the start cycle takes the intact branch, later ones reach the
register after the compare), the slot word's epoch is never read, and the rank is then
written with the old epoch and an expected PSN that is never above the job's floor, so the
walk's or the next arrival's rebase gives the same PSN. Only an epoch that comes round
again before the rank is rebased could show it, and by the rollback budget at most 252
rollbacks fit where 256 are needed. This is reasoning, not a proof, and the survivor stands
as an open item. A replay run that places a late duplicate's compare on a timeout passed on
this mutant and failed on one that freezes the floor as well, and was not added.
Run ``held_duplicate_epoch_wrap`` later found the bound wrong, because the hold can span
a walk pass, and its run catches the survivor.

The top needed three layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - result
     - cause and change
   * - 1
     - sign-off ``electrical`` failed: ``rst_n`` meets logic with no buffer (run stopped after that)
     - the timing repairs after the top's port-buffer check in detailed placement removed the buffer on ``rst_n``; on release 1.1 a repair buffer had taken its place by chance. Commit 84842e3 gives an input its buffer back after those repairs (``rst_n``, ``cfg_data[23]``, ``cfg_data[24]``)
   * - 2
     - the same failure (run stopped)
     - the tree stage's repair removed the restored buffer. Commit 79e8672 marks the reset inputs' buffers dont_touch, since a maximum delay alone times them
   * - 3
     - flow setup -10.9 ps at the ECO stage, from ``nack_ready`` to ``u_nack_merge.read_select[1]`` (not sent to sign-off)
     - the ECO stage's port padding put a 36 ps delay cell on a path with about 25 ps of setup. Commit 79e8672 puts no delay cell on a path whose setup slack is under 45 ps
   * - 4
     - flow +15.6 ps setup, +8.3 ps hold
     - sign-off below

The top on layout 4, with ``signoff run signoff/are_top.toml --record -j 10``::

    PASS  electrical   13 of 13 items passed, 67 s
    PASS  slack        36 of 36 items passed, 67 s
    PASS  ir           2 of 2 items passed, 550 s
    PASS  mutants      2 of 2 items passed, 917 s
            note: survivor 17 (all): rtl/are_slice.sv:293: u_slice3.u_rollback.arrival_pending stuck at 0
    PASS  drc          3 of 3 items passed, 1541 s
            note: 760384 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PASS are_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - top figure
     - release 1.1
     - main branch (79e8672)
   * - setup (SS), hold (FF)
     - +25.6 ps, +8.3 ps
     - +21.0 ps, +7.3 ps
   * - flow's final setup and hold
     - +27.1 ps, +8.7 ps
     - +15.6 ps, +8.3 ps
   * - IR drop, the larger rail
     - 1.81%
     - 1.79%
   * - cell area
     - 2,401.8 um2
     - 2,535.8 um2
   * - mutants, default and control draws
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Both levels' figures are in ``runs/signoff.csv`` from these two ``--record`` runs. The
own checks ran on the two sign-off folders:

::

    scan_flush_slice: PASS 8 chains flushed, 875 to 876 cells
    scan_flush_chip: PASS 67 chains flushed, 3 to 1384 cells
    reset_x_top: PASS no control output X from cycle 5 to 1032, reset released at 32
    reset_x_slice: PASS no control output X from cycle 2 to 616, reset released at 16
    flat_timing: FAIL setup 27.5 ps slow, 202.9 ps fast, hold 26.4 ps slow, -1.0 ps fast, clk insertion 566.6 ps, spread 83.9 ps
    slvt_share: PASS are_slice 0.7%, are_top 1.5%, chip 0.7% (limit 35%)
    ir_sum: PASS VDD 2.26%, VSS 2.15% (limit 3%)
    cell_classes_slice: PASS 36337 cells: 7006 registers, 335 clock, 16 gates, 1906 hold, 1130 port, 25944 logic, 3299 taps, 56411 fill
    cell_classes_top: PASS 21936 cells: 2767 registers, 403 clock, 112 gates, 8319 hold, 5412 port, 4923 logic, 10997 taps, 108967 fill

The flat check fails hold by 0.97 ps at the fast corner, from ``nack_ready`` into
``u_nack_merge.read_select[1]``, the endpoint where layout 4 put no port delay cell because
its setup slack was short. Its means::

    mean arrival with derate at the slow corner: top 510.8 ps (2764 registers), slices 504.0 ps (56152), chip 504.3 ps, top less chip +6.5 ps
    mean arrival with derate at the fast corner: top 376.3 ps (2764 registers), slices 362.5 ps (56152), chip 363.2 ps, top less chip +13.1 ps
    mean arrival without derate at the slow corner: ... top less chip +6.5 ps
    mean arrival without derate at the fast corner: ... top less chip +13.1 ps

The slice's tree now ends 9.6 ps later, and the top's registers come 6.5 and 13.1 ps after
the chip's mean (5.2 and 10.0 ps on release 1.1). Sign-off counts ``nack_ready`` from the
top's own mean and passes it; the flat check counts it from the chip's and sees 13.1 ps less
hold, while the path has only about 25 ps of setup, so no delay cell fits both readings.
The cause is the clock reference that stays open since release 1.1. The hold buffers fell
from 2,497 to 1,906 in the slice and rose from 1,829 to 8,319 in the top, most of them the
ECO stage's port padding against the later top reference.

What was not run
----------------

- The main branch is not signed off as a whole: both sign-offs pass, and the own flat check
  fails by 0.97 ps of hold. A fifth top layout, with the top's tree aimed later at the
  slices' new arrival, did not fit the session.
- ``make signoff`` itself was not run on the fix: each level ran ``--record`` (every check
  but the record comparison), then ``make checks`` on those folders. ``--release``, the extra
  DRC draws, ``make views`` and ``make check-views`` were not run on it.
- The slice's bench run list grew after its ``--record`` run (``held_duplicate_two_jobs``),
  so its bench, coverage, gate-level and mutant checks ran once more with ``--only``; the
  rest of the slice's sign-off is that of the ``--record`` run on the same layout.
