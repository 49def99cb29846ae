Protocol models
===============

The go-back-N ordering and replay rules are a main job of the slice, so we check them in two small Murphi models before the slot and rollback RTL relies on them. The message model (``model/gbn_messages.m``) plays lossy senders against the slice's rules, one message at a time. The pipeline model (``model/slice_pipeline.m``) steps the slice's arrival pipeline, rollback controller, scrubber and rank walk one clock edge at a time. ``make model`` generates each verifier with rumur, compiles it with ``gcc -O2 -mcx16`` and runs it on one thread, with every product under ``build/model``. A run that takes longer than five minutes fails, and the model then has to be cut down.

Each model takes its size and its variant from the constants at its top. Besides the main run of each model, ``make model`` runs variants in which one rule is switched off or put back to an earlier form. Each variant must fail with a named message, so that every check has been seen to fail once.

Message model
-------------

The model has one job on one slice, two ranks, a window of four slots and a 2-bit epoch. With 2 bits the rollback budget is one rollback per pass of the rank walk, which is fewer than half the epoch range, as 127 is of 256 on the chip.

Each sender sends its PSNs in order and keeps to the window (PSNs below L + 4). A NACK gives the sender its epoch and moves it back to the NACK's PSN if it has got that far. A sender also keeps a retransmission timer, which may expire at any time and moves it back to L. Up to two contributions are on the wire between the senders and the slice, and any of them can be lost, copied or overtaken. The NACK queue holds one NACK, and each rank hears it or loses it.

The slice applies the rules of *Interface* ("Go-back-N rules", "Timeouts and retries") to one contribution at a time. That covers the rebase, the stale check, the rank and slot checks and the rank update, the rollback with its floor, range clear and NACK, the NACK-pending bit, the retry timer and the walk with its budget. A timeout may hit any valid slot at any time, and the retry timer may expire whenever it runs, so every setting of the timeout is covered.

Three reductions keep the model small:

- PSNs are held as their distance from L, so the window slides and the model covers a job of any length.
- A contribution, a sender or a NACK holds only whether its epoch is the current one. An older epoch that came round again would act as a retransmission, which the rules allow anyway. The rank words keep their full epoch distance, because their aliasing is what the walk has to prevent.
- The slot index arithmetic and the busy drop are left to the pipeline model, since senders that keep to the window never find a slot busy.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - no PSN completes twice, and completions come in PSN order
     - a completion must be at L, and no rank's rebased expected PSN is ever below L
   * - a completion has exactly fan-in contributions of its PSN, one from each rank
     - a copy of the ALU accumulator records which ranks it holds
   * - no rank epoch aliases
     - each rank counts the rollbacks since its word last took the current epoch, and the word must read as current exactly when the count is zero
   * - the job can always complete its next PSN
     - rumur's liveness check: from every reachable state some continuation completes L. Losing no further message is one of the continuations.

Pipeline model
--------------

The pipeline model follows edges 0 to 4 of the specification ("Slice pipeline"). The header is accepted at edge 0, and the rank word and slot word are read at edge 1. At edge 2 the valid bit is taken with the bank data and the rank compare is registered. At edge 3 the merge decides the verdict and raises any rollback request, together with the beat that carries ``in_last``, and the slot and rank writes land at edge 4. The rank table has one port. The valid flops sit beside the slot banks, and a rollback clears them two edges after its request. The scrubber reads a row in a cycle in which no arrival uses a bank, compares at the next edge and raises its timeout request at the edge after that. The walk reads a lagging rank in a free rank table cycle and writes it at the next free one.

The model has one job, two ranks with a fan-in of 2, four slots and PSNs 0 to 4, so that PSN 4 shares slot 0 with PSN 0. At every edge at which the ingress is free, a header may arrive with either rank, any PSN and the current epoch, or an older epoch once the job has rolled back. The scrubber may find any valid slot timed out, and the walk may pick any lagging rank. A contribution takes four cycles at the ingress and commits at edge 4, so the next header comes no earlier than that commit. One arrival is therefore between its read and its write at a time, and the rollback of the one before it is the second request in flight.

The model leaves out the following, each with its reason:

- edges 5 to 7 (payload staging and egress), which touch no table
- bubbles inside a contribution, whose beats come back to back here with idle cycles only between contributions (the bench covers the wait for ``in_last``)
- the NACK queue, the retry timer and the rollback budget, which the message model covers
- field checks, job table writes and reset

Epochs are only current or older in this model, because without the budget's limit no stored epoch comes round again within it.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - at most one access to the rank table, one access to each bank and one writer of each slot and valid bit in every cycle
   * - data
     - a copy of the ALU accumulator, fed with the verdicts in order: no merge into a dead accumulator, into another PSN or twice from one rank, no accept-first over a live accumulator, and every completion holds each rank once. Valid slots and live accumulators must agree.
   * - order and DR-3
     - completions come in PSN order, and a rollback never starts below L
   * - agreement with the rules
     - a cancelled contribution lies at or above the new floor, so drop-stale is the verdict that the rules give. A contribution at or above the new floor whose rank compare came before the clear must be cancelled or stale on its own. A timeout is never dropped after it has cancelled a contribution that would have changed state.
   * - no lost rank update
     - no rank's rebased expected PSN is ever below L
   * - deadlock
     - the liveness check as in the message model

Results
-------

The figures come from one ``make model`` on the shared 15-core host while other jobs ran (load 8 to 16), so the times are upper figures. The whole run took 5 minutes 7 seconds.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
     - states
     - rules fired
     - time (s)
   * - messages-main
     - none
     - pass
     - 5,628,116
     - 41,875,801
     - 197
   * - messages-floor-split
     - lower floor kept, clear and NACK start at the gap
     - fails: no rank expects a completed PSN
     - 191,266
     - 800,308
     - 3
   * - messages-floor-gap
     - the gap is always the new floor
     - fails: completion out of PSN order
     - 590,839
     - 2,838,134
     - 7
   * - messages-no-budget
     - no rollback budget
     - fails: rank epoch never aliases
     - 623,824
     - 3,099,239
     - 9
   * - messages-no-sender-timer
     - senders without a retransmission timer
     - fails: the job can still complete its next PSN
     - 2,194,385
     - 13,141,166
     - 70
   * - pipeline-main
     - none
     - pass
     - 929,898
     - 5,179,684
     - 161
   * - pipeline-recheck-at-clear
     - timeout checked again at the clear
     - fails: arrival cancelled by a timeout that was then dropped
     - 1,519
     - 4,266
     - 0
   * - pipeline-no-recheck
     - timeout never checked again
     - fails: rollback below the oldest incomplete PSN
     - 2,723
     - 6,383
     - 0
   * - pipeline-cancel-by-slot
     - arrivals cancelled by slot in range
     - fails: contribution at or above the new floor escaped the cancel
     - 11,044
     - 34,873
     - 0
   * - pipeline-no-interlock
     - walk writes over an arrival's update
     - fails: no rank expects a completed PSN
     - 13,969
     - 39,371
     - 0

``make -C model extra`` also runs the message model with the floor rule in its exact form, in which the gap becomes the floor whenever every rank word holds the current epoch. It passes with the same 5,628,116 states in 208 s.

Findings
--------

Each counterexample is written as a bench case in ``tests/cases`` (table at the end). A case gives its steps at the ports, so where the model raised a rollback by a timeout that the bench cannot place, the case raises the same rollback by a gap.

**Floor of a second rollback (SR-1).** The rule of *Interface* passes. Keeping the lower floor for the rebase while the clear and the NACK start at the gap fails: the slot below the gap keeps a contribution from before the rollback, the other rank completes it, and the first rank is then rebased to that completed PSN. Taking the gap as the floor every time fails as well: a rank that never heard the first NACK has its old contribution accepted above a PSN that it still owes, and that PSN completes out of order. The exact form of the rule passes with the same states as the two flags that *Interface* names (no rollback since initialization, or L above F), so the RTL can use the flags.

**Epoch aliasing (DR-11).** Without the budget, a silent rank's word reads as current again after four rollbacks. With the aliasing check taken out, the same variant ends in a completion out of PSN order after 8,063,472 states (182 s). The rank's stale expected PSN is taken at face value, and it accepts the next PSN ahead of one that it still owes. With the budget no rank aliases.

**Senders need a timer of their own.** Without it the job can stop for good. Both ranks lose the same PSN, the gaps that follow raise no rollback because the budget is used up, and that leaves both NACK-pending bits set. No slot is valid, so nothing times out, and the retry timer stopped when the floor PSN arrived. Even after the walk starts a new pass no NACK comes, so the statement of *Interface* that such a loss "is recovered by a timeout" holds only when some rank's contribution made the slot valid. This is the hang of SR-4 in another form, one that the retry timer does not cover.

**The ports can spend the budget, but not run the hang.** No bench runs the case above, because the budget counts the rollbacks since the walk last started a pass and no port shows when a pass starts. A sender may use an epoch only once its NACK has left, so gap or busy rollbacks in the current epoch come at most one every 12 cycles (four beats, about five cycles to the first flit and four flits), and 127 of them take about 1,520 cycles. With all 256 ranks in jobs and arrivals at line rate a pass of our walk takes at most 1,040 cycles, near the 1,024 of the specification ("Slice pipeline"), and less when arrivals leave it more cycles. A gap with an older epoch and a PSN below the floor raises a rollback without waiting for a NACK, but it lowers the floor to its rank's expected PSN, so the next such gap needs a rank that expects at least two PSNs less. 127 ranks that expect 2, 4 and so on up to 254 (about 16,000 contributions to set up) give 127 rollbacks in 508 cycles, and a pass starts among them about every second time, unseen. The hang needs more: after the 127th rollback every rank of the job must accept the floor PSN and then lose the next one before the next pass starts, two contributions for each of at least 128 ranks, which adds about 1,000 cycles. The case therefore needs some 1,500 cycles between two pass starts. *Interface* allows up to 2,048, and our walk stays well inside that while arrivals leave it free cycles. It does not when contributions that write nothing hold the walked rank back to back (drop-error ones, for example), or when one-beat contributions arrive in every cycle, because the walk then never gets the rank or the port, and the case above may become reachable. The bench run ``walk`` shows both from the ports through the floor of the next gap, and it fails until the walk stops waiting for such arrivals. The slice bench run ``budget`` does spend the budget: on each of two jobs it sets up 255 ranks that expect 2, 4 and so on, then sends 255 gaps with an older epoch back to back, and checks that between 127 and 254 of them raise a rollback (146 to 148 did in the runs seen). It does not go on to the loss that would hang the job.

**Timeout against completion (DR-3).** With no second check of a timeout, the scrubber reads slot 0 in the cycle after an arrival read it, the arrival completes PSN 0 at edge 4, and the clear two cycles later would roll the job back to PSN 0 below L. The check at the request, or a second check at the clear, stops this.

**Second check at the clear.** Dropping a timeout at its clear when an arrival has held or written the slot since the scrub read fails, because the cancel rule has already cancelled that arrival. In the counterexample a gap contribution for PSN 4 reads slot 0 just after the scrub read. The timeout cancels it, and then the timeout is dropped, so the contribution gives drop-stale, no rollback happens and no NACK is sent. Checking the slot once, when the request is raised, removes the case (rule 6).

**Cancel by slot.** Cancelling the arrivals whose slot lies in the cleared range does not give the verdicts of the rules. A contribution for PSN 4 maps to slot 0, outside a range that starts at PSN 1, so it escapes the cancel. It then raises a second rollback from a rank compare made before the first clear, where the rules give drop-stale. A late duplicate of PSN 0 whose slot now belongs to PSN 4 inside the range is cancelled, and gets drop-stale where the rules give drop-duplicate. Cancelling by PSN at or above the new floor matches the rules in every run (rule 7).

**Walk against an arrival (SR-2).** With the walk's write let through, the walk reads rank 1 before an arrival of rank 1 completes PSN 0 and writes its old copy afterwards. Rank 1 then expects PSN 0 again. With the interlock the model passes.

**Gap and busy rollbacks need no cancel.** The next header comes no earlier than the requester's edge 4, so its rank compare at edge 2 falls after the clear. Only a timeout can meet a contribution between its read and its write.

Decisions
---------

The models needed the decisions below. *Interface* states rules 6 and 7 under "Timeouts and retries" and "Requests that meet", and the others add to it.

1. Every sender keeps a retransmission timer. When it expires, the sender resends from the oldest PSN whose result it has not received, with its current epoch.
2. A NACK moves a sender back to the NACK's PSN only if the sender has passed it. A sender that has not reached that PSN goes on from where it is, with the new epoch.
3. A gap writes the rank word with the epoch that the contribution was checked against, so the rollback that the gap raises leaves the word one epoch behind. The next contribution or the walk rebases it.
4. The rollback controller serves one request at a time. An arrival's request that meets a pending timeout waits for its clear. A timeout that the scrubber finds while a request is pending or waiting is dropped until the scrubber's next pass, and an arrival's request wins against a timeout request raised at the same edge. The contribution that raises a request is never cancelled by it.
5. The new floor and the cleared range are taken from the E, F and L flops as they are at each edge, and the clear, the new E and the new F take effect at the same edge, two edges after the request. The valid bit is taken at edge 2 together with the bank data.
6. The scrubber checks a timeout once, when it raises the request. It drops the timeout if an arrival has read or written the slot since the scrub read, including one still in flight. A raised timeout is never dropped, and it comes before every arrival that has not yet committed.
7. A rollback cancels every arrival of its job whose PSN is at or above the new floor and whose rank compare came before the clear. Its writes are suppressed and its verdict becomes drop-stale.
8. The walk discards its write if an arrival has written the rank since the walk read it. An arrival that read the rank before the walk's write and writes after it overwrites the walk's word with its own rebase, which is correct, so holding the rank alone needs no discard.

Bench cases
-----------

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what it shows
   * - ``model_floor_split.txt``
     - messages-floor-split
     - a second rollback must start its clear and NACK at the kept lower floor
   * - ``model_floor_gap.txt``
     - messages-floor-gap
     - a second rollback must keep the lower floor
   * - ``model_silent_rank_epoch.txt``
     - messages-no-budget
     - a rank silent through 256 rollbacks is rebased, not aliased
   * - ``model_sender_timer.txt``
     - messages-no-sender-timer
     - with the budget used up, a PSN lost by every rank is recovered only by a sender's timer
   * - ``model_timeout_completion.txt``
     - pipeline-no-recheck
     - a timeout never rolls back a PSN that an arrival has just completed
   * - ``model_timeout_recheck.txt``
     - pipeline-recheck-at-clear
     - a contribution is never cancelled by a timeout that is then dropped
   * - ``model_cancel_by_psn.txt``
     - pipeline-cancel-by-slot
     - cancelled contributions are those at or above the new floor, whatever their slot
   * - ``model_walk_interlock.txt``
     - pipeline-no-interlock
     - the walk never overwrites an arrival's rank update
