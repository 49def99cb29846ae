Held duplicate across an epoch wrap
===================================

Survivor 104 of the slice's control draw keeps ``u_merge.current_epoch`` from following a
rollback once a header has started (``rtl/are_merge.sv`` line 123, the condition of the
``else if (active)`` branch stuck at 0 for that register alone). Run
``merge_stale_at_commit`` left it open on reasoning that no port shows it. A directed slice
run now catches it, with no change to the RTL.

The reasoning
-------------

We checked each step against the pipeline. The first three hold:

- The rank compare reads ``current_epoch`` only in the cycle after the start
  (``compare_now``). A rollback in the start cycle is loaded by the start branch, and one in
  the compare cycle reaches the register at the edge that closes the compare, so the
  registered compare is the same in both. The merge cycle reads it once more for the slot
  word's epoch, and nothing in the slice reads that field.
- When a rollback has landed after the compare, the rank is written in the header's epoch
  instead of the current one, with the same expected PSN. That PSN is never above the job's
  floor after the write: an accept writes p + 1 and p lies below every new floor (else the
  contribution is cancelled and writes nothing), and any other verdict writes the held PSN
  or the lowest floor of those rollbacks, both at or below the last floor.
- The floor changes only with the epoch, so the walk and the next arrival rebase both words
  to the same PSN, min(X, F), unless the job's epoch has come round to the header's.

The fourth step does not hold. It took the rollbacks during the hold and those after the
commit to share the budget of one walk pass, which leaves at most 252 of the 256 that bring
the epoch round. A sender may pause between beats for as long as it likes, so the hold can
cover two timeouts and then a whole walk pass. The commit then lands in a pass that has had
none of the job's rollbacks, after the walk has passed the rank, and 127 rollbacks before
that pass ends and 127 after it make 254, which bring the job back to the header's epoch
before the walk reaches the rank again. The mutant's rank then reads as current with its
old expected PSN, where the rules rebase it to the floor.

The run
-------

The slice run ``held_duplicate_epoch_wrap`` (commit a13b8d0) builds that case three times.
Job 1 has 32 ranks and eight slots, and PSNs 0 to 4 complete. Rank 31 opens PSNs 5 to 8 in
one tick and holds a duplicate of PSN 5 after its header, while timeouts at PSNs 8 and 6 take
the job into epoch 2. The hold lasts over a walk pass, and the commit writes rank 31 with
expected PSN 6. Slot 5 then times out (floor 5, epoch 3), and rank 30 accepts PSN 5 and gaps
at 6 again and again, which leaves the floor at 5, until the job is back in epoch 0. Rank
31's PSN 5 in epoch 0 must then be accepted.

The walk cannot be seen from the ports, so the run shapes it from them. Jobs 2 to 12, which
share ranks 32 to 255 and see no traffic, make the part of the pass after job 1 long. While
the rollbacks run, back-to-back writes of job 13 hold the walk in their rank initialization.
When the budget is spent, jobs 2 to 13 are disabled so that the pass ends quickly, ranks 0
to 29 each try one gap until a rollback shows the new pass, and the writes resume while the
walk is still in job 0 (96 ranks) or below rank 31. Each round holds a different time (5,600,
6,600 and 7,600 cycles after the second timeout). The rules give accept-first in every round
whatever the walk did, so the run checks the RTL in each, and a round catches the mutant
only where the walk stayed off rank 31.

The mutant was applied to a copy of ``rtl/are_merge.sv`` in ``build/`` with line 125
(``current_epoch <= update_epoch;`` in the ``else if (active)`` branch) deleted, which is
the survivor's change, and the bench was built against the copy.

.. list-table::
   :header-rows: 1

   * - check
     - RTL (commit 3a8523e)
     - survivor 104 applied
   * - ``held_duplicate_epoch_wrap``, Verilator, seeds 1 to 4
     - BENCH PASS
     - BENCH FAIL, all three rounds: drop-duplicate for job 1 rank 31 PSN 5 in epoch 0, expected accept-first
   * - ``held_duplicate_epoch_wrap``, four-state simulator, seed 1
     - BENCH PASS
     - BENCH FAIL, the same three mismatches
   * - slice bench make file, every run
     - all 13 pass, 10.1 s (9.5 s before the run was added)
     -
   * - sign-off ``--only design,bench,coverage,mutants -j 3``
     - 4 passed; lines 99.5%, branches 99.0%
     -
   * - mutants, default and control draws
     - 29 of 30, 20 of 20 (19 of 20 in run ``merge_stale_at_commit``)
     -

Sign-off's mutant check names the run that caught it::

    104,control,caught,"test=silent,held_duplicate_two_jobs,held_duplicate_epoch_wrap","rtl/are_merge.sv:123: u_merge.active stuck at 0 as the condition of 'end else if (active) begin', in the logic of u_merge.current_epoch"

The default draw's survivor is 11, which the proof answers, as before.

What was not run
----------------

- Sign-off's gate-level check was not run, because no netlist was built in this clone. The
  RTL is unchanged, and the run reaches nothing inside the slice. It ran afterwards with the
  slice's sign-off bench in run ``top_clock_aim`` and passed, 24 of 24 items.
- The top bench, layout and the rest of sign-off were not run again: only the slice bench
  and its entry in ``designs/are_slice.json`` changed.
- Whether the walk stayed off rank 31 in a round is not visible to the run. With the
  mutant every round failed at seeds 1 to 4 in Verilator and at seed 1 in the four-state
  simulator, and a later change to the walk's timing could leave a round that no longer
  catches it.
