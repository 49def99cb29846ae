Design review
=============

Before any design work the plan was reviewed against the requirements by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it step by step (area and pin counts against the floorplan, timing budgets across the boundary and the corners, the clock and power plans, and the design's own hazards), recomputed its budgets, and reported only faults that they could show with a failing case. Every fault was accepted, and the plan was then fixed. The first table lists those faults. A change to the architecture gets the same review, and its cases are added here.

The last column gives the result of the run that covers the case, or says what is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 18 5

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - ``out_ready`` is captured in a pin flop and reaches the egress a cycle late. When the ALU holds it low, beat 2 is loaded over beat 1 and a verdict is lost, or the egress can run at only two thirds of its rate.
     - high
     - ``out_ready`` is the one slice pin without a flop, and it moves only the read select and fill level of a three-beat egress queue, whose entries load from registered state. The bus ports have no register at the top.
     - slice bench ``backpressure``, top bench ``backpressure``
     - passed: slice and top benches, back-pressure runs, seeds 1 to 5
   * - DR-2
     - The sender pauses after the header. The fixed schedule writes the slot and the rank and queues the verdict before ``in_last``, so a short or long contribution leaves a counted slot and an advanced rank behind a dropped payload.
     - high
     - Slot and rank writes, the verdict and any rollback request wait for the beat with ``in_last``, and egress reads start once all three payload beats are written. A wrong-length contribution writes nothing.
     - slice bench ``framing``
     - passed: slice bench framing run
   * - DR-3
     - The scrubber reads slot g at its timeout a cycle after arrival X has read it. X completes and frees the slot, the timeout clear then rolls the job back to g, and PSN g completes twice.
     - high
     - The scrubber checks the slot again just before it raises a timeout and drops it for that pass if an arrival holds the slot or has read it since the scrub read. A raised timeout is never dropped, and the cancel rule covers arrivals from the request to the clear. (The plan's check at the clear was shown wrong by the pipeline model.)
     - pipeline model, slice bench ``scrub``
     - passed: pipeline model (its variant without the check fails), slice bench scrub run
   * - DR-4
     - A split of 310 ps to the slice pins and 260 ps inside comes to 598 ps with the 5% late derate, over the 595 ps limit. A register in the west strip that faces a far slice has 340 ps or more of clock path that it does not share with it.
     - high
     - 300 ps to the slice pins and 250 ps inside, 578 ps derated. The top's registers that face a slice are clocked from that slice's branch.
     - flat clock report through the hierarchy at the slow corner, with derates
     - passed for the limit: the flat clock report (make checks, flat_timing, on both levels' sign-off parasitics, run ``top_clock_aim``) reads 586.6 ps of insertion with the derate and 81.4 ps of spread, and flat setup and hold pass. The split is not kept: by sign-off's extraction the trunk reaches the slice pins in 352.2 to 360.9 ps, past the 300 ps, and the slices take 210.7 ps of their 250 ps (see CL-10)
   * - DR-5
     - The slot cluster draws about 4.2 W/mm2. A bump pitch sized on the die average of 2.5 W/mm2 drops about 3.4% over it, past the whole 3% limit.
     - high
     - Bump pitch and M8/M9 straps are sized from the path of each slice's current: M8 and M9 straps of 2.0 um on a 6 um pitch, and 16 um bump pads beside every slice's middle.
     - IR runs of both levels with bump sources, and the sum of slice and top drop for each rail
     - passed: the slice 0.51% and 0.48% (limit 1%), the top 1.77% on VDD and 1.65% on VSS (limit 2%), and our own sum 2.28% and 2.13% (limit 3%), runs ``are_top_grid_ir`` and ``are_top_clock_tree``
   * - DR-6
     - A one-cycle synchronized reset resets the top's NACK FIFO two cycles before slice 3. The last flit of a NACK arrives after the top's reset, every later NACK is off by one flit, and ``s3_in_ready`` is high while slice 3 is still in reset.
     - high
     - The synchronized reset is stretched to at least 16 cycles, and the top's end of each link takes its reset from the same pipeline stage as its slice.
     - slice bench ``reset``, top bench ``reset_core``
     - passed: slice bench reset run, top bench reset_core run
   * - DR-7
     - Hold buffers at the 1,684 SRAM inputs of a slice (55 ps each, about five buffers an input) add about 8,400 cells, and port buffers about 1,100 more. Neither is in the planned size or area.
     - medium
     - The SRAM clock pins hang on an early branch so that skew covers most of the hold. Port and hold buffers are counted in the planned size, which is checked again after the clock tree.
     - cell count by class after the clock tree
     - run: the routed slice has 2,444 hold buffers, 1,125 port buffers and 296 clock buffers among 35,192 cells besides taps and fill (run ``function_misses``), and the routed top 6,855 hold buffers, 8,691 port buffers and 388 clock buffers among 23,363, against 15,606 hold buffers before hold repair took the kit's delay cells (make checks, cell_classes, run ``are_top_clock_tree``); on commit 2c6dc5d the slice has 1,906 hold buffers and 1,130 port buffers among 36,337 cells, and the top 7,674 hold buffers, 6,233 port buffers and 409 clock buffers among 22,338 (run ``hold_margin``)
   * - DR-8
     - The header is accepted at edge 0, the egress register is loaded at edge 6 and the first beat is accepted at edge 7. The latency is 7, not the planned 6, and the ALUs schedule on it.
     - medium
     - The documents state exactly 7 cycles.
     - slice bench ``window``, top bench ``latency``
     - passed: exactly 7 cycles in every run with out_ready high
   * - DR-9
     - A 2:1 die with square slices needs west and east strips of 20 um, past the 12 um limit.
     - medium
     - Slices 1.5 um wider than tall, every channel and strip at most 12 um, a west strip of 12 um.
     - floorplan check script
     - passed: slice and top floorplan checks, widest channel or strip 12.000 um
   * - DR-10
     - The divisor is written on ``clk`` and crosses into ``ref_clk`` without a synchronizer. A reset of ``ref_rst_n`` can flip the tick toggle and fire a timeout.
     - medium
     - The ``ref_clk`` domain holds a fixed divider only, the prescaler runs on ``clk``, and the synchronized ``ref_rst_n`` masks ticks.
     - top bench ``reset_ref``, clock-domain crossing check of sign-off
     - passed: top bench reset_ref run, and the crossings check of the routed top's closing sign-off (run ``are_top_clock_tree``)
   * - DR-11
     - A rank that stays silent through 128 or 256 rollbacks keeps an 8-bit epoch that no longer reads as older. It is not rebased, and its retransmissions are dropped as duplicates.
     - medium
     - A background walk of the rank table rebases lagging ranks, and a job gets fewer rollbacks per pass of the walk than half the epoch range.
     - message model with a small epoch width, slice bench ``silent``
     - passed: message model (its variant without the budget fails), slice bench silent run

A second review of the plan, made in the same way, found the cases below. Their fixes are now rules of *Interface*, in the section named in each row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 18 5

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - SR-1
     - A second rollback that comes before every rank has been rebased keeps the lower floor. That moves a rank which had already resent from the first floor back to it, while the cleared range and the NACK start at the new PSN. The rank's resends then read as gaps and the job hangs.
     - high
     - The rebase-floor rule, under which the floor, the cleared range and the NACK all start at the same PSN ("Go-back-N rules").
     - message model, slice bench ``floor``
     - passed: message model (the two other floor rules fail), slice bench floor run
   * - SR-2
     - The background walk reads a rank, an arrival then updates it, and the walk writes back its old copy. The arrival's update is lost, and the rank can accept the same PSN twice.
     - high
     - The walk discards its write if an arrival has written the rank since the walk read it ("Requests that meet"). The walk is part of the pipeline model.
     - pipeline model, slice bench ``silent``
     - passed: pipeline model (its variant without the interlock fails), slice bench silent run
   * - SR-3
     - A job table entry is written for a new job while the old job's epoch, floor, ranks and partly filled slots are still in place. The new job's first contributions are judged against the old state, so the entry cannot be reused.
     - high
     - Every job write reinitializes the job in each slice, which answers with ``jt_done``. The response is sent after all slices, and the job's contributions are dropped with drop-error meanwhile ("Configuration port (top)", "Requests that meet").
     - slice bench ``reuse``, top bench ``config``
     - passed: slice bench reuse run
   * - SR-4
     - A NACK is lost on its way to the senders. The NACK-pending bit mutes further gap NACKs and no valid slot is left to time out, so the job stops.
     - high
     - A retry timer for each job sends the NACK again with cause retry until the floor PSN arrives in the new epoch ("Timeouts and retries").
     - slice bench ``retry``, message model
     - passed: slice bench retry and scrub runs, after a fault in the retry timer was fixed
   * - SR-5
     - With a fan-in of one the first contribution is also the last. Accept-first does not release and accept-complete adds to an accumulator that was never loaded, so no verdict fits.
     - medium
     - The verdict accept-single, code 0x3 ("Egress (payload with verdict)").
     - slice bench ``single``
     - passed: slice bench single run
   * - SR-6
     - The plan said that every contribution leaves on the egress with a verdict, and also that a wrong-length contribution is dropped as a framing error and writes nothing. A short contribution has no three payload beats to send, and the RTL and the bench could each follow a different reading.
     - medium
     - A wrong-length contribution gives no verdict and no egress beat ("Ingress (contributions)").
     - slice bench ``framing``
     - passed: slice bench framing run

Each counterexample of the protocol models also becomes a case of the slice bench run ``model``.

Cases from the closing runs
---------------------------

The runs that closed release 1.0 showed five more cases, the first cut of release 1.1 two more (CL-6's further draws and CL-7), the runs after release 1.1 three (CL-8 to CL-10), release 1.3 one (CL-11), release 1.4 two (CL-12 and CL-13), release 1.5 eight (CL-14 to CL-21) and the layouts of release 1.6 two (CL-22 and CL-23). Each row gives the failing case as a run measured it, and the run that closes it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 18 5

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - CL-1
     - ``out_ready`` makes the load enable of the egress and skid registers, the staging counters and the verdict queue's pop in one cycle, 1,091 endpoints. The slice's view asks about 268 ps of setup and 65 ps of hold at the pin, and the top's eight ``out_ready`` ports missed setup by 5.7 ps.
     - high
     - A three-entry egress queue driven to the port through a mux on a registered select. ``out_ready`` reaches 15 flops ("Slice pipeline").
     - slice bench ``egress_land``, ``egress_skid``, ``egress_edges``, ``egress_toggle``, ``egress_hold``; top sign-off
     - passed: the five egress runs on the old and new egress, six faulty copies caught; top sign-off at ``out_ready`` +81.9 ps of setup and +30.9 ps of hold, from -5.7 and +3.0 ps
   * - CL-2
     - ``nack_ready`` loads the NACK port register and the FIFOs' read pointers (85 flops), and ``cfg_valid`` the command registers and the state machine (57 flops), in the cycle they arrive. Flat timing failed on both.
     - medium
     - A two-entry NACK port queue with a registered select, and pin registers for the command beat ("Top units").
     - top bench ``nack_port_edges``, ``nack_port_toggle``, ``nack_port_hold``, ``cfg_port_stream``, ``cfg_port_gaps``; flat timing
     - passed: the top bench's port runs on the old and new RTL, seven faulty copies caught; flat timing passes on these ports
   * - CL-3
     - Sign-off counts the top's port budgets from the mean clock arrival of the top's registers, the flat check from that of every register. The top's registers came 15.4 ps before the chip's mean at the slow corner and 25.0 ps before it at the fast one, so the two readings could not both be met.
     - high
     - The top's registers hang where the slices' last trunk wires start and aim at the slices' mean arrival at both corners, and input paths keep hold slack for the rest of the gap (run ``ports_and_clock_reference``).
     - flat timing with the two means printed; top sign-off
     - closed as a figure on release 1.6, where the means differ by +3.9 ps (slow) and +6.3 ps (fast) and the top's input margin counts the offset (CL-20; run ``release_1_6``); on release 1.5 they differed by +12.5 and +14.7 ps. Before that, closed as a figure: both readings of the port budgets are met, so the offset is a figure for integration and no longer a target of its own. On release 1.4 the means differ by +1.6 ps (slow) and +4.7 ps (fast), with flat setup +36.6 ps and hold +8.3 ps and the top's sign-off +34.0 ps and +8.4 ps (run ``hold_rework``); on release 1.3 -0.8 and +5.1 ps after five attempts (runs ``top_clock_aim``, ``hold_margin`` and ``top_clock_trim``), from 5.2 and 10.0 ps on release 1.1, 12.5 and 19.2 ps on its first cut and -15.4 and -25.0 ps in release 1.0
   * - CL-4
     - Eight of the slice's drawn mutants and three of the top's survived the benches.
     - medium
     - A directed run for each, or a proof where no port sequence can tell the mutant apart.
     - the runs and proof in ``ports_and_clock_reference``
     - passed: every survivor of the release 1.0 draws and of the first cut's draws is caught by a run on the draw's build (commit 5432bb4 for the slice's 4 and 108 and the top's 22 and 110) or proved (``make formal``, run again in run ``release_1_1_final``); on b983e29 the default draws catch 29 of 30 and 20 of 20 at each level, and the survivors, the slice's 11 and the top's 17, are the two that the proof answers. After the merge fix the slice's control draw left 93 and 104, caught by the slice runs ``held_duplicate_two_jobs`` and ``held_duplicate_epoch_wrap`` (runs ``merge_stale_at_commit`` and ``held_duplicate_epoch_wrap``), so the control draws catch 20 of 20 at both levels again
   * - CL-5
     - A rollback that lands in a contribution's compare cycle writes its rank in the new epoch without the rebase, so a resent PSN at the floor is dropped as a duplicate. A test for a surviving mutant found it.
     - high
     - The merged rank word keeps the epoch of its compare, and the commit rebases it to the floor when its epoch lags ("Slice pipeline").
     - slice bench ``late_duplicate``, ``held_duplicate_rebase``
     - passed: slice bench, both runs (``late_duplicate`` failed on the RTL before the fix)
   * - CL-6
     - Each DRC run draws a fifth of the windows, so one draw leaves most of either layout unchecked.
     - low
     - More draws of the final layouts: the slice with the default draw and seeds 1 to 4, the top with the default draw and seeds 1 and 2 (1 to 4 from release 1.4).
     - sign-off ``drc`` with ``--seed``
     - passed: the release layouts (b983e29 and fa13009 are the same) passed every draw asked, the slice its default draw and seeds 1 to 4 and the top its default draw and seeds 1 and 2, with no marker outside the stock rules (runs ``release_1_1_final`` and ``release_1_1_release``), and so did the release 1.2 layouts (run ``release_1_2``). The release 1.4 layouts passed the default draw and seeds 1 to 8 at both levels (seeds 1 to 4 in run ``release_1_4``, 5 to 8 in run ``release_1_4_repeat``). Each draw is independent, so some windows may still be unread
   * - CL-7
     - The own four-state reset check failed at both levels on the first cut of release 1.1: ``out_first`` and ``out_last`` were unknown during reset, because the egress queue's first and last flags had no reset and reach the port through its mux while ``out_valid`` is low (run ``release_1_1``).
     - low
     - Commit 2525a0f resets the flags.
     - own checks ``reset_x_slice`` and ``reset_x_top``
     - passed: both checks pass in the clean clones of b983e29 and fa13009 (runs ``release_1_1_final`` and ``release_1_1_release``)
   * - CL-8
     - A timeout rollback that raises the floor between an older-epoch contribution's rank compare and its commit leaves the contribution drop-stale when its PSN lies below the new floor, where the rules handle it like a current one. Found by reading the merge, then placed by a directed run.
     - medium
     - Commit cafe5d1 judges the stale rule at the commit: once a rollback has landed since the compare only the cancel decides, and the rank is rebased to the lowest floor of those rollbacks.
     - slice bench ``timeout_at_compare`` (commit af463f7), ``held_duplicate_two_jobs`` (commit 240efbb)
     - passed on the main branch: the run fails on release 1.1 (drop-stale for PSN 7 where the rules give accept-complete, and a second timeout NACK) and passes on commit cafe5d1, where both levels give SIGNOFF PASS (run ``merge_stale_at_commit``); with CL-9 every own check passes as well (run ``top_clock_aim``)
   * - CL-9
     - The ECO stage left out an input's hold delay cell where its endpoint had less than 45 ps of setup. On ``nack_ready`` into the NACK merge's read select that left the flat check 0.97 ps short of hold at the fast corner, with the top's registers 13.1 ps after the chip's mean (run ``merge_stale_at_commit``).
     - medium
     - The delay cell goes on the last load pin of the hold path whose setup slack, over every path through it, is at least 45 ps, here the short branch into the select's AO33 gate (commit 9e32840).
     - own check ``flat_timing``; top sign-off
     - passed: flat hold +6.4 ps on the first layout with the change and +7.8 ps with CL-10's clock, sign-off setup +18.2 and +29.7 ps (run ``top_clock_aim``)
   * - CL-10
     - The flow's extraction reads some 18% less capacitance on the clock trunk's nets than sign-off's. The balance of the top's trees read their registers 2.4 ps (slow) and 8.1 ps (fast) after the slices', where the flat check read 7.4 and 14.1 ps, and the documents gave the trunk's 300 ps as met by the flow's figure, where sign-off's extraction reads 333 to 344 ps.
     - medium
     - The balance aims by the offset measured between its reading and the flat check's, and a second column buffer delays the slices so that the top's trees, which have no delay left to give up, can reach them (commit 664f96d). The documents give the trunk by sign-off's extraction.
     - own check ``flat_timing`` with both means; the balance's reading against its aim in the ECO log
     - open for the trunk: the stages now extract as sign-off does (CL-13), so the balance aims at the slices' mean with no offset, and the flow and sign-off read the same trunk, 341.8 to 351.7 ps to the slice pins against the plan's 300 ps, within the 595 ps insertion limit (578.0 ps, run ``hold_rework``). The tree was not to grow in that run
   * - CL-11
     - The ECO stage put delay cells on every input path of the top with less than 25 ps of hold, a margin set while the flat check read the top's registers 13 to 19 ps after the chip's mean at the fast corner. With them 5.1 ps after it, the margin still took 3,459 of the top's 8,691 hold buffers (run ``top_clock_aim``).
     - low
     - The margin is 20 ps (commit 2c6dc5d), the smallest of the three tried that leaves the flat check more than the 4 to 6 ps by which flat hold can fall short of a block's own (15 ps left it 0.5 ps).
     - own checks ``flat_timing`` and ``cell_classes_top``; top sign-off
     - passed on release 1.3: 2,442 port delay cells and 7,674 hold buffers, flat hold +7.4 ps, sign-off setup +27.9 ps and hold +7.8 ps (run ``hold_margin``); since replaced by the margin of CL-13

   * - CL-12
     - Release 1.3 carried 7,674 hold cells in the top and 1,906 in each slice, 22,922 in the chip. 7,406 of the top's lay on the 4,096 ingress data bits, which the slice had padded for its own constraint as well; each level added its margin and each cell's quantum to the same path, and the clock tree stages of both levels repaired them on estimates that miss the routed clock. On sign-off's parasitics 1,281 of the top's cells and 1,262 of the slice's kept more hold than their margin plus their own delay.
     - medium
     - The ingress paths get their hold once, in the ECO stage on extracted parasitics, from one delay cell sized to what each lacks, and the slice carries it (36 ps at its ``in_data`` pins, so that the top's ingress bits need none). Each ECO stage takes back every hold cell whose paths keep their margin without it, before and after its hold repair and after its routes. The top's placement no longer lets the delay cells in with SLVT (commits d57034d and 356c45e).
     - ``make hold-causes`` at every stage of both levels; own check ``cell_classes``; both sign-offs and the flat check
     - passed: top 260 hold cells and slice 1,121 (9,228 in the chip), no cell of either level keeps more hold than its margin plus its own delay; sign-off top +34.0 ps setup and +8.4 ps hold, slice +70.5 ps and +6.8 ps; flat +36.6 ps and +8.3 ps (run ``hold_rework``)
   * - CL-13
     - The top's input margin of 20 ps paid for 14.5 ps between the flow's reading of the configuration inputs and the flat check's, where the two clock means differ by 5.1 ps. On release 1.3's layout ``cfg_data[31]`` read 22.4 ps in the flow, 12.7 ps in sign-off and 7.4 ps in the flat check: 5.3 ps came from the two reference registers and 9.7 ps from the router's own extraction, which read the trunk's ``clock_trunk_2_net`` at 21.0 fF against sign-off's 24.0 fF; with sign-off's parasitics loaded the flow's timer read 12.7 ps.
     - medium
     - The route, ECO and final stages of both levels extract as sign-off does (``flow/extract.tcl``), the slice's views come from those parasitics, and the top's trees aim at the slices' mean with no offset. The input margin is 12 ps, from the measured 5.3 ps, the 5 ps to keep and 1.7 ps for the ECO's routes.
     - top sign-off's slack against the flow's final report; the flat check on the same layouts
     - passed: the flow and sign-off read the top's setup and hold within 0.3 ps and 0.0 ps; ``cfg_data[31]`` reads 16.9 ps in both and 13.0 ps in the flat check, whose reference register clocks 4.0 ps earlier (run ``hold_rework``)
   * - CL-14
     - At divisor 1 (a tick every 6 cycles) a slot of a job with a timeout of 1,023 ticks never timed out: its age, kept modulo 1,024, stood at 1,023 for one tick and then wrapped, while the scrubber comes back to a row every 96 cycles or more. A job with one contribution of PSN 0 and nothing after it gave no NACK in 20,000 cycles. Every timeout within a scrubber round of 1,024 failed the same way.
     - high
     - The slice time and the slot's start time are 27 bits, in the slot word's bits that nothing read, so the age stays at or above any timeout for 2^27 - 1,023 ticks (commit 67d1db0).
     - slice bench ``timeout_near_wrap``
     - passed: 1 of 16 slots timed out on the RTL before the fix, 16 of 16 within the bound after; slice sign-off, run ``release_1_5``
   * - CL-15
     - A timeout rollback whose first stage fell in a contribution's commit cycle cancelled nothing. A gap of PSN 3 that met the timeout at PSN 1 there gave drop-gap and a second rollback (NACK epoch 2), where the rules give drop-stale and no rollback.
     - medium
     - The commit takes that cycle's update into its cancel and rolled-back flags, and into the rank's epoch, rebase and lowest floor and the retry stop (commit b8d0c20).
     - slice bench ``timeout_at_commit``
     - passed: the sweep of the gap's last beat found drop-gap with a second NACK at -4 cycles from the timeout NACK's flit before the fix, and the rules' outcome at every offset after; slice sign-off, run ``release_1_5``
   * - CL-16
     - A retry was granted in the cycle in which its job's rollback was in its first stage, and read the new epoch and floor a cycle later: NACK {epoch 2, PSN 1, retry} 4 cycles after {epoch 2, PSN 1, gap}, with no tick between.
     - medium
     - Such a job is left out of the retry decision in that cycle (commit abeec33).
     - slice bench ``retry_at_rollback``
     - passed: the extra retry came with the gap's last beat 7 and 8 cycles after the tick before the fix, at no offset after; slice sign-off, run ``release_1_5``
   * - CL-17
     - NACKs of a job queued before a write of that job left after the write's response: 3 to 59 cycles after it with other jobs' retries keeping the NACK merge busy, and for as long as ``nack_ready`` was held low. Senders that follow them take an epoch that the new job does not have, and the job hangs.
     - high
     - The response waits until every NACK of the job queued before the write has left the NACK port. A slice returns ``jt_done`` once no NACK of the job is in its queue and the credits of those it sent are back, and the job table waits for the port queue to hold none (commit 0b233f5).
     - top bench ``rewrite_nack``
     - passed: 10 NACKs of the earlier entry left after the responses before the fix (the held-port pass 284 cycles after it), none after; top sign-off, run ``release_1_5``
   * - CL-18
     - The slice run ``timeout_at_compare``, which covers CL-8, ran only in the make file's full bench, since it needed a probe that only the make file bound in. Sign-off's bench, its gate-level runs, its mutants and CI never ran it, and with the merge of release 1.1 put back every run of sign-off's list still passed.
     - medium
     - The run finds the rollback's cycle from the ports, with a marker PSN whose verdict turns when the rollback takes effect, and is in the sign-off list (commit c21eccd). The probe is removed.
     - slice bench ``timeout_at_compare`` in sign-off's list
     - passed: fails with the release 1.1 merge (drop-stale for PSN 7 at -3 and -2 cycles from the timeout NACK's flit), passes on the present merge; slice sign-off, run ``release_1_5``
   * - CL-19
     - The top ECO stage repaired slew with ``scan_en`` held, and a held input passes no slew: on the first layout of release 1.5, sign-off found ten SE pins of the NACK merge's FIFO 0 at 347 ps against 320 ps, where the flow read 144 ps.
     - low
     - ``scan_en`` is freed for the ECO's slew repair (commit fe2ab4e).
     - top sign-off ``electrical``
     - passed: 13 of 13 on the same layout after the change; top sign-off, run ``release_1_5``
   * - CL-20
     - On release 1.5 the flat check misses hold by 0.01 ps at the fast corner, on ``nack_ready`` into the NACK merge's ``nack_valid`` register. The mended slice's tree reaches its registers about 20 ps earlier (190.0 ps at the slow corner, 210.9 ps on release 1.4), the top's trees have no delay left to give up, and the top's registers come 12.5 ps (slow) and 14.7 ps (fast) after the chip's mean, which the top's 12 ps input margin was not set for.
     - medium
     - The top ECO's input hold margin is 6.7 ps plus the offset of the top's registers after the slices' at the corner where it is larger, as the layout stands, for every input but the clocks, resets and ``scan_en`` (commit 8c7eaea); before, it was a fixed 12 ps set for an offset of about 5 ps.
     - own check ``flat_timing``; ``make hold-causes`` judges the top's cells against the same margin
     - passed: flat hold +5.9 ps at the fast corner, with the top's registers +3.9 ps (slow) and +6.3 ps (fast) after the chip's mean; the ECO read the offset at +7.9 ps and used a 14.6 ps margin; top hold cells 239, none surplus (run ``release_1_6``)
   * - CL-21
     - The top's default mutant draws on release 1.5 leave survivors 10 (a read address bit of the slice's NACK queue inverted in the job compare of the write's wait), 91 (``rolled_back_now`` of a slice's merge stuck at 0) and 101 (bit 26 of the slice time stuck at 0), besides 17, which the proof answers. The slice's own draws catch 30 of 30 and 20 of 20.
     - low
     - not yet answered: 10 needs a top run whose written job's NACK sits in the swapped queue entry, 91 a top run with a rollback in a commit cycle; 101 needs 2^26 ticks
     - top sign-off ``mutants``
     - open: 28 of 30 and 18 of 20, within the bars, with the same four survivors (runs ``release_1_5`` and ``release_1_6``)
   * - CL-22
     - On release 1.5 ``make hold-causes`` found 55 of the slice's hold cells surplus (42 on input paths to registers, most on ``jt_entry`` and ``jt_index``, the largest by 6.2 ps), where release 1.4 had none. The slice's ECO stage read its constraints before any parasitics, so its port budgets counted from a register 6.4 ps before the one that sign-off takes at the fast corner, and it repaired and trimmed the inputs for 6.4 ps more hold than sign-off asks.
     - low
     - The slice's ECO stage reads its constraints again on each extraction, as the top's stages do (commit b170662).
     - ``make hold-causes``; slice sign-off ``slack``
     - passed: none surplus, 1,406 hold cells (976 of them the ingress delay cells, against 1,000), slice hold +5.9 ps (run ``release_1_6``)
   * - CL-23
     - The first layout of release 1.6's flow placed the top's configuration decoder and job table in the west strip's mouth, at 40% of the strip's area there and 23% of the channel's first 16 um: global routing left 11 edges short of tracks and the detailed router 16 violations in the mouth. Kept out of the mouth, the job table's flags of the slices' done, which stand by their slices up to 600 um east, put the mouth's register tree 150 ps after the slices' mean.
     - medium
     - Global placement keeps the mouth to 25% of cells, and a cluster of fewer than 32 register clocks that lies nearer to a slice's link tap than to any other cluster hangs on that tap (commit ef9c247).
     - top route stage; top sign-off ``routing``; the ECO stage's clock report
     - passed: 0 violations after the route stage, the mouth's tree at the aim, the top's registers +7.9 ps after the slices' at the ECO (run ``release_1_6``)
