Aggregation reliability engine: specification
=============================================

The aggregation reliability engine sits in the collective-offload switch between the packet pipeline and the reduction ALUs. Collective traffic reaches it on eight identical slices, and each slice carries a 400 Gb/s share. For every contribution a slice checks the go-back-N state of the sending rank and the aggregation state of the target slot. It then hands the payload to the ALUs together with a verdict that tells them to load it, add it, release the result or discard it. A gap in a rank's sequence, a busy slot or a slot that waits too long rolls the job back and raises a NACK, and the senders retransmit from the PSN that the NACK names.

The engine is built in ASAP7 at 1.0 GHz on the kit's new memory release, which withdraws the 256x64 SRAM. The RTL is SystemVerilog, one module per file, with SRAMs, clock gates and synchronizers behind wrappers (``are_sram_*``, ``are_clock_gate``, ``are_sync``). What is seen at the ports is specified in *Interface*, and this document points to it instead of repeating its numbers.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - what it is
   * - ``are_slice``
     - the hardened partition, placed eight times as ``u_slice0`` to ``u_slice7``
   * - ``are_top``
     - the chip top with the shared logic, the port buffers and the eight slices
   * - ``clk``
     - core clock, 1.000 ns
   * - ``ref_clk``
     - time reference, 6.400 ns (156.25 MHz), asynchronous to ``clk``
   * - ``func``
     - functional mode, both clocks at speed, ``scan_en`` low
   * - ``shift``
     - scan shift, ``clk`` and ``ref_clk`` both at 10.0 ns, ``scan_en`` high

The core clock follows from the line rate. A slice carries 400 Gb/s plus 28% for retransmitted contributions, which is 512 Gb/s, or one 512-bit beat every nanosecond. Both clocks enter at the southwest corner from the switch's clock spine. ``ref_clk`` clocks only a toggle register and its reset synchronizer near that corner, and everything else runs on ``clk``.

Resets
------

Each of the two asynchronous reset inputs is synchronized in the top into its own domain. Every other register resets synchronously, because the kit has no scan flop with an asynchronous reset and we want every register on a chain. The synchronized core reset is stretched to at least 16 cycles, which is longer than the reset pipeline plus the round trip of a NACK link. The top then pipelines it to each slice with equal depth, so the slice sees ``rst_n`` as a synchronous input. The top's end of each slice link (its NACK FIFO, credit counter and link registers) takes its reset from the same pipeline stage as that slice. Both ends of a link are therefore in reset together, and no part of a NACK can survive on one side only.

A reset of ``rst_n`` alone clears the core state and the job table, and holds ``in_ready``, ``cfg_ready`` and the NACK links off until every rank table has been initialized. The ``ref_clk`` divider keeps running through it. A reset of ``ref_rst_n`` alone stops the ticks and leaves the core running. It is synchronized into ``clk`` as well, where it masks ticks, so that no timeout or retry can come from it. No port accepts a transfer while the logic behind it is in reset. The exact behaviour of each reset, and what an access in the first cycle after it sees, is given in *Interface*, "Clocks and resets".

Contributions and verdicts
--------------------------

A contribution is a header beat followed by three payload beats of 512 bits (192 bytes of payload) on the ingress of one slice. The header carries job, epoch, rank, PSN and slot. The field positions, the field checks and the rule for a contribution of the wrong length are in *Interface*, "Ingress (contributions)" and "Field checks".

Every good contribution, accepted or dropped, leaves on the egress as its three payload beats with a verdict, in ingress order. An accept tells the ALUs what to do with the slot's accumulator. Accept-first loads it, accept-merge adds to it, accept-complete adds and releases the result, and accept-single loads and releases at once for a job with a fan-in of one. A drop (duplicate, stale, gap, busy or error) tells the ALUs to discard the payload. A contribution of the wrong length leaves nothing at all. The verdict field and its codes are in *Interface*, "Egress (payload with verdict)".

Go-back-N rules
---------------

Each slice keeps, for every job, the current epoch E, the rollback floor F and the oldest incomplete PSN L. For every rank it keeps the expected PSN X, the epoch R of its last update and a NACK-pending bit P. A rank's PSNs are accepted in order, so slots complete in PSN order and L steps by one at each completion. A PSN below the expected one is a late duplicate, and one above it is a gap. A gap, a busy slot or a timed-out slot rolls the job back. The rollback increments E, invalidates the slots from the floor to the end of the window, and queues one NACK that tells every rank of the job to resend from the floor in the new epoch. Contributions still in flight with the old epoch are then dropped as stale if they lie at or above the floor. The exact rules are in *Interface*, "Go-back-N rules", with timeouts and retries under "Timeouts and retries" and the order of colliding requests under "Requests that meet".

Several rules need a reason that the rule itself does not give:

- A rank whose stored epoch is not the current one has not been heard from since the last rollback. Its expected PSN is taken as the smaller of X and F, because that rollback asked it to resend from F.
- A contribution with an older epoch below F is handled like a current one, because no rollback has touched the slots below the floor.
- A second rollback that comes before every rank has been rebased keeps the lower of the two floors, because a rank that has not been rebased still has to go back to the first one. The cleared range and the NACK then start at that floor, so every rank resends from the same PSN.
- The rank word holds only an 8-bit epoch. A rank that stays silent through many rollbacks could see its old epoch come round again and read as current. The background walk of the rank table rebases every lagging rank, and the number of rollbacks a job may take in one pass of the walk is capped below half the epoch range.
- The NACK-pending bit mutes further gap NACKs of a rank, and a rollback leaves no valid slot above the floor that could time out. A NACK lost on its way would then stop the job for good, so every rollback starts a retry timer that sends the NACK again until the floor PSN arrives in the new epoch.

As an example, take a job with fan-in 2 (ranks 0 and 1) and a window of four slots, where PSN 1 of rank 1 is lost.

.. list-table::
   :header-rows: 1

   * - contribution (rank, PSN, epoch)
     - verdict
     - effect
   * - 0, 0, 0
     - accept-first
     - slot 0 holds PSN 0 with count 1
   * - 1, 0, 0
     - accept-complete
     - slot 0 released, L = 1
   * - 0, 1, 0 and 0, 2, 0
     - accept-first twice
     - rank 0 expects 3
   * - 1, 2, 0
     - drop-gap
     - rollback at PSN 1 into epoch 1 with floor 1. The slots of PSNs 1 to 4 are cleared and a NACK for PSN 1 in epoch 1 is queued
   * - 0, 3, 0
     - drop-stale
     - old epoch at or above the floor
   * - 0, 1, 1
     - accept-first
     - rank 0 rebased from 3 to 1 first
   * - 1, 1, 1
     - accept-complete
     - L = 2, and the job goes on from PSN 2

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - header parser
     - ``are_parser``
     - ingress register, framing, field checks, local copy of the job table
   * - rank table
     - ``are_rank_table``
     - one fakeram7_256x34 (expected PSN 24 bits, epoch 8, NACK pending 1, valid 1), initialization and background walk
   * - slot-state banks
     - ``are_slot_banks``
     - eight fakeram7_128x64 of 128 slots each, bank = slot[2:0], 8:1 read mux, valid bits in flops
   * - payload staging
     - ``are_stage_buffer``
     - four fakeram7_64x256 as two 512-bit banks of 64 beats, verdict queue in flops
   * - rollback controller
     - ``are_rollback``
     - per-job E, F and L, range invalidation, timeout scrubber, retry timers, NACK queue and the NACK link

The slot word is 64 bits: job 4, base PSN 24, count 9 and start time 27. The start time takes every bit that the others leave, so that the age of a slot that nobody completes stays past its timeout far longer than the scrubber can take to find it, at any divisor. The valid bit is not in the SRAM. It lives in one flop per slot, so a rollback clears its whole range in one cycle without writing the banks, and the arrival pipeline reads the valid bit in the same cycle as the bank. Sweeps and arrivals therefore never contend for a bank. The parameter ``SLOTS`` sets the slot count, 768 by default, which is the chip's count.

Slice pipeline
--------------

The table gives the schedule of a contribution whose four beats arrive back to back with ``out_ready`` high. Edges are counted from the one at which the header beat is accepted.

.. list-table::
   :header-rows: 1

   * - edge
     - work
   * - 0
     - header beat accepted into the ingress register
   * - 1
     - field checks and job lookup. Rank-table and slot-bank reads, addressed from the ingress register. Payload beat 1 accepted
   * - 2
     - rank compare (PSN and epoch to a rank verdict in one cycle), registered. Slot word through the 8:1 bank mux, registered. Payload beat 2 accepted, beat 1 written to staging
   * - 3
     - merge (slot compare, new slot state, final verdict including accept-single, rollback request). Payload beat 3 accepted with ``in_last``, beat 2 written to staging
   * - 4
     - slot-bank and rank-table writes, verdict into the queue, beat 3 written to staging
   * - 5
     - staging read of payload beat 1
   * - 6
     - beat 1 and the verdict written to the egress queue, ``out_valid`` high
   * - 7
     - first egress beat accepted

The sender may pause between beats, so nothing is committed before the beat with ``in_last`` has been accepted. The slot write, the rank write, the verdict's entry into the queue and any rollback request all wait for that beat, and the egress reads start only after all three payload beats are in the staging buffer. A contribution of the wrong length commits nothing. A contribution occupies the ingress for at least four cycles, so the next one's reads always come after the previous one's writes, and neither SRAM needs a bypass.

The rollback clear takes effect two cycles after the request. The arrivals in flight that the rollback cancels are those that *Interface* names under "Timeouts and retries". The cancel looks at the PSN alone. An arrival that had passed its rank compare when the request was raised has a header from before the NACK with the new epoch could leave, so its epoch is older whatever its value. An arrival that is not cancelled writes its rank in the epoch that holds at its last beat. Its verdict is that of its rank and slot compares, judged as for a current contribution, because its PSN lies below every new floor. If a rollback came after its rank compare, the expected PSN it writes is first rebased to the new floor, as the walk would do, and after several such rollbacks to the lowest of their floors. A late duplicate of PSN 0 against a rank that expects 6, met by a timeout at PSN 2, therefore leaves the rank expecting 2 in the new epoch. The NACK of a rollback enters the NACK queue only after the clear, so a sender can never resend into a slot that still holds old state.

The timeout scrubber reads one row across all eight banks in any cycle in which no arrival uses a bank, and compares the start time of each valid slot with the slice's time. At line rate an arrival uses the banks in two cycles out of four, so a full scan of 128 rows takes about 256 cycles. The header of a one-beat contribution reads neither SRAM, because the contribution is dropped for its length, so a stream of them leaves every cycle to the scrubber and the walk. The background walk of the rank table uses the cycles that arrivals leave free in the same way. A rank needs one read and one write, so at line rate the walk covers a rank every four cycles and a pass every 1,024 cycles. If an arrival writes a rank between the walk's read and write, the walk discards its own write and goes on to the next rank, because the arrival's write has rebased the rank. An arrival that only holds the rank does not stop the walk. Its own write, if it makes one, comes later and starts from the same word, and arrivals that write nothing could otherwise keep the walk on one rank for as long as they come.

The staging buffer writes each payload beat into the bank that the egress read leaves free in that cycle, and keeps the bank of each beat in a flop per staging index. ``in_ready`` falls when the verdict queue or the NACK queue could not take every contribution already in flight.

A beat read from staging lands in an egress queue of three entries, and the port is driven from the queue's head through a 3:1 mux. ``out_ready`` is the one slice input without a pin flop, so it reaches only the queue's one-hot read select (a copy for each quarter of the bus), its fill level and ``out_valid``. The entries, the staging read and the verdict queue work from registered state alone. A read is issued only when the fill level plus the read in flight is at most two, because a read decided in one cycle lands after the next edge, and an entry that ``out_ready`` frees at that edge is not counted. For example, with ``out_ready`` high the queue holds the beat on the port while the next beat is landing and a third is being read, which is why three entries keep one beat a cycle. After a stall the queue is full, and the first take lets a read start at once, so the beats behind it follow without a gap.

Top units
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - configuration decoder
     - ``are_cfg``
     - pin registers for the command beat, one-beat commands on ``cfg_*``, responses on ``cfg_rsp_*``
   * - job table
     - ``are_job_table``
     - 16 entries, each write broadcast to every slice on ``jt_*``, response after every ``jt_done`` once no NACK of the job is left in the NACK merge
   * - timebase
     - ``are_timebase``
     - toggle register on ``ref_clk``, synchronizer into ``clk``, prescaler with the programmable divisor, tick pipeline
   * - NACK merge
     - ``are_nack_merge``
     - eight credit links, a FIFO for each slice, round robin into a two-entry port queue that drives ``nack_*``
   * - reset and test
     - ``are_reset``
     - reset synchronizers, stretch, reset pipeline to the slices, ``scan_en`` tree

Every signal between the top logic and a slice is registered on both sides, and the NACK link runs on credits, so no path crosses the boundary combinationally. NACKs cross as 16-bit flits to keep the centre channel narrow. The ``ref_clk`` domain holds a fixed divider only, and the programmable prescaler sits on ``clk``, so no run-time setting ever crosses into ``ref_clk``. Each slice counts ticks itself, and the tick pipeline has the same depth to every slice so that their times agree. The commands, the job entry and the timebase are specified in *Interface*, "Configuration port (top)" and "Timebase".

The top's two ready inputs and the command beat are kept as close to their pins as the slice's ``out_ready``. The NACK merge grants a record only when its two-entry port queue has a free entry by the registered fill level, so the FIFOs' pops, the round robin and the queue's entries work from registered state, and ``nack_ready`` reaches only the queue's one-hot read select, its fill level and ``nack_valid``. No read is in flight between the grant and the queue, so two entries keep one NACK a cycle, and a record granted in one cycle is on the port after the next edge, as it was when the port was a register. The configuration decoder takes every command beat into pin registers that load each cycle, beside a registered valid, and works on the registered beat. ``cfg_valid``, ``cfg_last`` and ``cfg_data`` then reach only those registers and ``cfg_ready``, which falls at the edge that accepts a last beat, a cycle before the decoder sees it. A response therefore leaves a cycle later than it would from the pins. ``cfg_rsp_ready`` reaches only the decoder's state, ``cfg_rsp_valid`` and ``cfg_ready``, because the response register loads only in the execute cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - per slice
     - chip
     - power each (mW)
     - use
   * - fakeram7_256x34
     - 8.93 by 42.0
     - 1
     - 8
     - 1.2
     - rank table
   * - fakeram7_128x64
     - 16.72 by 21.6
     - 8
     - 64
     - 1.5
     - slot state
   * - fakeram7_64x256
     - 33.25 by 46.8
     - 4
     - 32
     - 3.0
     - payload staging

That is 13 macros a slice and 104 in all, with 9,490 um2 of macro area and 25.2 mW of macro power a slice. The withdrawn 256x64 shape is never used. The set-up script builds the macro list from the installed platform and leaves every 256x64 shape out, and a check fails any netlist or DEF that names one. The kit ships empty models for two of the three macros and a model that ORs writes for the third, so we write our own behavioural models. The macros have a typical timing view only. Their timing carries a 10% derate at every corner, and every figure that rests on them is marked as an estimate.

Size and die outline
--------------------

The logic estimate is 24,000 cells a slice and 14,000 at the top, 206,000 in all. The planned size is 48,000 cells a slice and 28,000 at the top. Besides the logic it holds the port buffers (about 1,100 a slice and one for each of the top's 8,700 ports), scan, the clock tree and the hold buffers at the SRAM inputs. A slice has 1,684 SRAM inputs, and with 55 ps of hold each (50 ps derated by 10%) about five buffers an input would add 8,400 cells. The SRAM clock pins therefore hang on an early branch of the tree (see Clock tree), and the size is checked again after the clock tree.

``SLOTS`` moves the size of a slice most, through its valid bits and their clear and read logic. The requirements accept 768 to 1,536 slots, but eight 128x64 macros hold 1,024, so we use 768 to 1,024. If the slice is still off the estimate at 1,024, the estimate is corrected, and the design is neither padded nor cut.

At about 3,300 um2 of cells and 9,490 um2 of macros, a start utilization of 54% gives a slice of (3,300 + 9,490) / 0.54, about 23,700 um2. We take a as the slice width, b its height, c the channel between slices, m the strips north and south of the slices, w the west strip and e the east strip. The die's height H and width W are then

.. math::

   H = 2b + c + 2m, \qquad W = w + 4a + 3c + e = 2H,

which gives 4a = 4b + 4m - c - w - e. With m = 8 um, c = 12 um, w = 12 um and e = 2 um the slice comes out 1.5 um wider than tall. Together with ab = 23,700 um2 that is a slice of about 154.7 by 153.2 um and a die of about 669 by 334 um (0.224 mm2). The west strip then holds the top's 5,300 cells of logic (its port buffers stand along the long edges) at about 20% density. The first synthesis fixes these numbers, and its run record gives the measured figures.

The first synthesis of the full RTL gave 32,300 cells at 1,024 slots and 29,800 at 768, so no legal slot count reaches the estimate. We build 768 slots a slice, the count nearest it, and the estimate is corrected to about 29,000 cells a slice. That gives 4,170 um2 of cells and a core of 25,290 um2 at 54%, so the slice is 161.84 by 160.38 um and the die 697.68 by 348.84 um (0.243 mm2). The full-window rollback bound becomes 192 cycles (768/4), and the largest window 512 slots. The run record of the first placement has the figures.

Floorplan
---------

The die is a 2:1 rectangle with the slices in two rows of four. Slices 0 to 3 form the north row from west to east, and slices 4 to 7 the south row. The north row stands in R0 with its bus pins on its north edge, and the south row is mirrored (MX), so the ingress and egress pins of every slice face the long die edge beside it. The top's bus ports sit on that edge straight across from the slice pins, with their port buffers in the strip between. Each slice's clock, reset, ``jt_*``, tick, NACK link and scan pins sit in the middle of its inner edge, facing the centre channel. The top logic fills the west strip, where the configuration and NACK ports are, and both clocks and both resets enter at the southwest corner. Every channel and every strip, the west strip included, is at most 12 um wide.

Inside a slice the buses enter at the outer edge. The macros have all their pins on one edge (M4). The four staging macros stand in two mirrored pairs with their pins facing a central datapath spine under the bus pins. The pin order puts ``in_data[i]`` beside ``out_data[i]`` and centres both buses on the spine. A slice has about 1,050 bus pins, and its 154.7 um edge has about 3,200 M5 tracks, so the pins take about one track in three. The eight slot macros stand in two facing columns of four around the merge logic, which keeps the wire of the 8:1 mux short. The rank table stands beside them, and the rollback controller lies towards the inner edge. The scripts place the macros by their role and the data flow, flush with the rows, so that no row beside a macro is too short to take taps.

Clock tree
----------

The ``clk`` trunk runs from the southwest corner up the west strip to the centre channel, and along the channel as a balanced binary tree to the eight slice clock pins. It is routed on M6 and M7 at double width and double spacing, and its buffers stand at fixed sites. The budget at the slow corner is split between the levels.

.. list-table::
   :header-rows: 1

   * - segment
     - nominal
     - with 5% late derate
   * - clock port to any slice clock pin (20 ps spread between slices)
     - 300 ps
     - 315 ps
   * - slice clock pin to any register (50 ps skew inside a slice)
     - 250 ps
     - 263 ps
   * - insertion, against the 595 ps limit
     - 550 ps
     - 578 ps

The 17 ps left under the limit is the margin of the whole tree. A split of 310 ps and 260 ps would already reach 598 ps after the derate.

The top's registers that face a slice (the link ends, the tick and the reset stages) are clocked from that slice's branch in the channel. Clocked from the trunk in the west strip, such a register would see 340 ps or more of clock path that it does not share with the far slices, and the derate on that path would come out of every link's slack. The top's registers are balanced to within 30 ps of the mean arrival at the slice registers, so the spread over all registers stays within the 70 ps of the slices and under the 100 ps limit.

The SRAM clock pins hang on their own branch of the register tree, placed to arrive early enough that the skew covers most of the 55 ps of SRAM input hold. The read side gains the same time, and the SRAM setup pays it. ``ref_clk`` drives only the timebase near the corner. Our own script measures insertion and skew through the hierarchy on the flat netlist with the parasitics of both levels.

Power
-----

A slice routes signals on M1 to M6 and carries its grid up to M6 straps, which are its supply pins. The top routes signals on M1 to M7, and its M8 and M9 mesh drops onto the slice straps through M7. The drops of the two levels add, so the 3% static limit is shared out as 1% inside a slice and 2% in the top, and our own script adds the worst slice drop to the top's drop at that slice for each rail. The SRAM powers are 1.5 mW for each 128x64, 1.2 mW for the 256x34 and 3 mW for each 64x256.

The mesh is fed from bumps, and we size it along the path that the current takes into a slice. Sign-off joins a slice's supply at one node in the slice's middle, so each slice's 114 mA (80 mW at 0.7 V) enters its 30 M6 pin straps at the middle column and comes down through the M7 straps next to that column. Sign-off also takes 0.4 ohm per square on M7, M8 and M9, so the upper layers are no better conductors than M7.

M8 and M9 carry straps 2.0 um wide, the widest that the kit allows, at its wide-metal spacing of 1.0 um. That is a 6 um pitch for each net and 1.2 ohm per square. M7 keeps 0.544 um straps on a 5.4 um pitch for each net, so the channels keep their signal tracks. Each net's bumps stand on a quarter of the slice pitch (43.4 by 43.1 um), with the other net at the centres between them, so neighbouring bumps are 30.6 um apart. We assume micro-bumps on 16 um square pads, and each pad feeds every crossing of its net's M9 and M8 straps under it. The arrays are aligned so that a column of each net stands 10.9 um either side of every slice's middle.

For one net of one slice, with 3.8 mA into each M6 pin strap, the drop divides roughly as follows.

.. list-table::
   :header-rows: 1

   * - part of the path
     - drop
   * - M6 pin strap from the nearest M7 strap (1 to 2.7 um away) to the middle node
     - 3 to 5 mV
   * - V6 arrays of 4 by 7 cuts at 8.2 ohm each
     - 0.8 mV
   * - M7 from an M8 crossing to an M6 crossing (up to 3 um)
     - 1 to 2 mV
   * - V7 and V8 arrays (182 and 306 cuts)
     - 0.2 mV
   * - M8 across to the middle column, from a pad edge 2.9 um away
     - 2.5 mV
   * - M9 between the rows of pads, up to 13.5 um from a pad's edge
     - 2.5 mV

That is about 12 mV, or 1.7% against the top's 2%. Denser M7 straps over the slices would halve the first three rows, but they change the placement and the clock tree of the top.

Scan
----

Scan flops are swapped in after the floorplan, and the chains are stitched by location after the first global placement. A slice has eight chains and the top three, two on ``clk`` and one on ``ref_clk``, and each chain stays on one clock. No chain ends on a synchronizer's first stage, because that stage must drive nothing but the second. Clock gates take ``scan_en`` on their test enable, and ``scan_en`` has its own buffer tree. Our own scripts flush every chain in simulation, and CI checks the chain count and order.

Verification
------------

This specification and the reference model (a SystemVerilog package that both benches use) come before the RTL. Two Murphi models, run by ``make model``, check the go-back-N rules before the slot and rollback RTL is relied on. The message model has two ranks, one job, a four-slot window and a small epoch width. The pipeline model steps the slice cycle by cycle with its tables, the range clear, the cancel rule, the scrubber and the walk. Each counterexample becomes a bench case. The slice bench and the top bench are written from *Interface* by someone other than the RTL's author. The workload run keeps every slice at one beat a cycle with gaps and timeouts mixed in, and prints the throughput, the worst verdict latency and the worst rollback clear time. *Design review* lists which run covers each failing case that the reviews found.

Requirements
------------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - timing corners
     - SS 0.63 V 100 C with 5% OCV on cells and nets, hold also at FF
   * - SRAM timing
     - typical view with a 10% derate
   * - ``clk``
     - 1.000 ns in ``func``, 10.0 ns in ``shift``
   * - ``ref_clk``
     - 6.400 ns in ``func``, 10.0 ns in ``shift``, asynchronous to ``clk``
   * - clock uncertainty
     - setup 30 ps, hold 8 ps
   * - ingress ports (``s<k>_in_*``)
     - 350 ps input and output delay
   * - egress ports (``s<k>_out_*``)
     - 400 ps input and output delay
   * - configuration and NACK ports
     - 550 ps input and output delay
   * - clock insertion
     - at most 595 ps from the clock port to any register, through the hierarchy
   * - clock skew
     - at most 100 ps over all registers
   * - Vt mix
     - SLVT at most 35% of cells, LVT unrestricted
   * - planned size
     - 48,000 cells a slice, 28,000 at the top
   * - utilization
     - slices start at 54%
   * - channels and strips
     - at most 12 um wide
   * - routing layers
     - slices M1 to M6, top M1 to M7, M8 and M9 for power only
   * - static IR drop
     - 3% of the supply on each rail, 1% in a slice and 2% in the top
   * - withdrawn SRAM
     - no netlist or DEF names a 256x64 macro
   * - latency, throughput and rollback clear
     - *Interface*, "Ingress (contributions)", "Egress (payload with verdict)" and "Timeouts and retries"

I/O budgets count from the mean clock arrival at the registers, and the budget of an interface applies to its ports in both directions. Every timing exception in the constraints carries a written reason.
