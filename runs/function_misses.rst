Function misses after RTL freeze, and the top's surviving mutants
==================================================================

Three misses of the slice were found by reasoning over the RTL against the specification,
each shown first by a directed bench run that failed (commit 1ab2029, listed in
``tb/pending`` while it failed), then fixed at its cause (commit f7d3842). Both benches, the
four-state runs of the slice bench, synthesis, both levels' layout and their sign-off were run
again on the fixed RTL.

Stale merge across rollbacks
----------------------------

A contribution that is past its rank compare when its job rolls back is judged again against
the new floor, and cancelled if its PSN lies at or above it. The merge set that cancel anew at
every rollback of the job (``cancelled <= cancel_on_update``), so a later rollback overwrote
an earlier one. The rule also compared the header's epoch with the new epoch, and an 8-bit
epoch that equals the new one (an old contribution handled as current because its PSN lies
below the floor, from 256 rollbacks back) cleared the cancel. Either way the held
contribution merged with slot state from before the clear. The header came before the NACK
of the new epoch could leave, so its epoch is older whatever its value, and the compare is
dropped; a cancel now stays through later rollbacks.

The slice run ``retry,stall`` failed with::

   stall: accept-merge at cycle 6604 ... epoch 2 rank 1 psn 9 (header at cycle 5751), expected drop-stale
   stall: accept-merge at cycle 9151 ... epoch 3 rank 1 psn 15 (header 8295), expected drop-stale

The epochs of these two cases stand for epochs from 256 rollbacks back, since no NACK has
carried them yet. The slice compares epochs only as equal or not, so it cannot tell.

Rank walk held off its rank
---------------------------

*Interface* bounds a walk pass at 2,048 cycles. The walk dropped its write whenever an arrival
held the walked rank, and the header of a one-beat contribution took the rank table's port.
Back-to-back contributions on a lagging rank, even ones that commit nothing (a wrong slot
field), or a stream of one-beat contributions, kept the walk off for good: a scratch bench
saw passes of 8,000 cycles, the length of its run. The walk now drops its write only when an
arrival wrote the rank between the walk's read and write, which is the interlock that the
pipeline model checks, and one-beat headers no longer take the port. The longest pass seen
afterwards at line rate on 256 lagging ranks was 1,043 cycles.

The slice run ``floor,walk`` failed with::

   walk: gap floor 4 after 4437 cycles of back-to-back drop-error contributions on the lagging rank 21,
         expected 7 (rank rebased within two passes of 2048 cycles), cycle 14672

and the same after 4,415 cycles of one-beat contributions. A probe with duplicates that commit
nothing did not fail, and stays in as a check that passes.

Timeout scrubber held off
-------------------------

The slot banks gave their port to every header, one-beat headers too, and the scrubber counted
every header as holding its slot. A stream of one-beat contributions kept the timeout of a due
slot back until the stream ended, against *Interface*'s bound of two ticks plus 512 cycles.
The slot banks and the scrubber now take the start of a contribution longer than one beat, as
the rank table does. A one-beat contribution is dropped for its length and neither reads nor
writes a slot.

The slice run ``scrub,starve`` failed with::

   starve: no timeout NACK while one-beat contributions arrive in every cycle, expected by cycle 26319
           (slot 0 due at cycle 25103), none in 3000 cycles up to cycle 27858

and now sees the NACK 101 cycles after the slot was due.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before (RTL of commit 1ab2029)
     - after (RTL of commit f7d3842)
   * - slice bench, 12 runs
     - 9 pass, 3 fail (``scrub,starve``, ``floor,walk``, ``retry,stall``)
     - 12 pass, 9.6 s in all
   * - top bench, 7 runs
     - 7 pass
     - 7 pass, 10.1 s in all
   * - synthesized slice cells
     - 28,985
     - 29,084 (6,444 registers)
   * - synthesis' slack estimate
     - +4 ps
     - +3 ps
   * - longest walk pass seen (scratch bench, line rate, 256 lagging ranks)
     - 7,997 cycles
     - 1,043 cycles

Budget and the model's loss case
--------------------------------

No bench run spends the rollback budget of 127 rollbacks in one walk pass from the slice's
ports, and the protocol model's case of a loss while the budget is spent is not run. The
reason is in *Protocol models*, "The ports cannot spend the budget": a pass start shows at no
port, rollbacks in the current epoch wait for their NACK, so 127 of them take longer than a
pass, and the faster route through older epochs needs about 16,000 contributions of setup and
still lands inside one pass only about half the time. The top bench's ``rollback`` run takes
a burst of exactly 127 busy rollbacks on every slice and checks that each is raised, which
is the budget's edge from below, not its exhaustion.

The top's mutants
-----------------

The top's draw (30 over all modules, bar 26, and 20 in control logic, bar 14) had ten
survivors. A new top run, ``rollback``, and a check in ``latency`` catch eight of them
(commit 5b24492, on the RTL before the fix; the bench passes on the fixed RTL too):

.. list-table::
   :header-rows: 1

   * - survivor
     - behaviour at the ports
     - caught by
   * - 1, slot 151 always in the clear range
     - a clear takes a slot below the new floor
     - ``rollback``, job 1
   * - 23, slot 632's upper bound stuck at 0
     - a whole-window clear leaves slot 632 valid
     - ``rollback``, job 3
   * - 26, slot 384's lower bound stuck at 1
     - a clear takes slot 384 below the floor
     - ``rollback``, job 2
   * - 91, the merge's ``active`` never falls
     - the walk never rebases the job, so the floor stays low
     - ``rollback``, job 5
   * - 92, a bit of the verdict queue's count inverted
     - ``in_ready`` falls with no backpressure
     - ``latency``, ingress stays ready
   * - 98, the walk starts at rank 1
     - the last rank of a job is never rebased
     - ``rollback``, job 5
   * - 99, the rollback count rises every cycle
     - a rollback is refused before the budget is spent
     - ``rollback``, job 4 (127 busy rollbacks)
   * - 107, the retry timer does not restart
     - the second retry NACK comes at once
     - ``rollback``, jobs 0 and 15

Two survived on the RTL before the fix. On the fixed RTL, the top's closing sign-off drew
the same mutants and caught 29 of 30 and 18 of 20: mutant 91 survives again, because the
fixed walk no longer waits for the merge's ``active`` to fall, so an ``active`` that never
falls now shows at no port within the bench's runs.

Two new top runs catch mutants 91 and 106 on the draw's mutated build, and a proof answers
mutant 17. Each new run passes without a mutant.

.. list-table::
   :header-rows: 1

   * - survivor
     - behaviour at the ports
     - answered by
   * - 91, the merge's ``active`` never falls
     - the slot of a slice's last contribution counts as held for good, so it never times out
     - ``quiet_timeout``, no timeout NACK on slice 7
   * - 106, the reset value of ``job_init_active`` inverted
     - ``jt_done`` before the job's ranks are initialized, so contributions during the first
       job write after reset are accepted
     - ``first_write``, accept-first and accept-merge where drop-error is due, slice 7
   * - 17, ``arrival_pending`` stuck at 0
     - ``in_ready`` falls one contribution later, and a timeout or retry can be granted one NACK
       later
     - proof that neither queue overflows, ``tests/formal/room.sby``

``quiet_timeout`` sends one contribution of a job with fan-in 2 and a timeout of 3 ticks to
every slice and nothing after it. With mutant 91 the merge's ``active`` stays high once the
first contribution has started, and the scrubber takes the slot of the last header as held by
an arrival. *Interface* bounds the timeout at two ticks plus 512 cycles, and the run waits
1,200 cycles for the NACK.

Mutant 106 starts a rank initialization of its own when the rank table is ready after reset.
It writes the same words as a job write would, and its end pulse is taken for the end of the
job's own initialization when the first job write reaches the slice in the cycle of its last
row write. The slice then sends ``jt_done`` a few cycles after the write, while the job's 256
ranks are still being initialized, and accepts the job's contributions. ``first_write`` writes
a job first, which leaves the initialization's row count at zero, so the mutant's run after a
core reset always takes 512 writes. It then resets the core nine times and places the first
write 501 to 509 cycles after ``in_ready`` rises, with four contributions of the job while it
is written. The mutant shows at 505 cycles. The run is tied to that cycle, so the span must be
checked again whenever the reset or the rank table's timing changes.

Mutant 17 takes the arrival in flight out of both room counts of the slice, the verdict
queue's and the NACK queue's, because both read the same net. We found no port sequence that
the specification rules out. With the egress stopped the slice takes 15 contributions instead
of 14, and the NACK queue can hold 7 entries instead of 6. *Interface* lets ``in_ready`` fall
when a queue could not take every contribution in flight, but never asks it to fall earlier.
A timeout is bounded by the scrubber's limit, and the mutant only lets one be granted in more
cycles. The proof checks that neither queue is ever pushed while full. It runs the RTL's
parser, verdict queue and rollback unit with everything else left free, and ``abc pdr`` proves
that the verdict queue stays at or below 15 and the NACK queue at or below 7 with the mutant,
and at or below 14 and 6 without it. Two tasks must fail to show that the checks can fail: the
mutant's NACK queue does reach 7, and without the NACK room in ``in_ready`` the queue overflows.
Every job table entry in the harness is loaded in every cycle, so the proof covers any entry
values but not entries that differ from each other.

.. code-block:: text

   cd tests/formal && sby -f room.sby
   mutant PASS, mutant_verdict_15 PASS, mutant_nack_7 PASS, mutant_nack_6 FAIL (expected),
   original PASS, original_verdict_14 PASS, original_nack_6 PASS, no_nack_room FAIL (expected)

The slice's own draw on the fixed RTL caught 26 of 30 and 16 of 20, with survivors in the scrubber's held check, the NACK queue's count, the rollback's stage reset and floor initialization, the rank table's pass start, the NACK link's last flit and the merge's epoch update. Each has a run or a proof since release 1.1 (run ``ports_and_clock_reference``).