Interface
=========

This page is what a user of the engine sees at its ports: the chip top (``are_top``) and the hardened slice (``are_slice``). It is written so that a testbench can be built from it alone. All ports are synchronous to ``clk`` except ``ref_clk``, ``ref_rst_n`` and the asynchronous reset inputs. A transfer on a valid/ready interface takes place at a rising edge of ``clk`` where both valid and ready are high. A sender holds valid and its data stable until the transfer, and ready may change at any time.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - description
   * - ``clk``
     - both
     - core clock, 1.000 ns
   * - ``ref_clk``
     - top
     - time reference, 6.400 ns (156.25 MHz), asynchronous to ``clk``
   * - ``rst_n``
     - top
     - core reset, active low, asynchronous. Synchronized into ``clk``, then stretched to at least 16 cycles and pipelined to the slices
   * - ``rst_n``
     - slice
     - core reset, active low, sampled synchronously on ``clk`` and held low for at least 16 cycles
   * - ``ref_rst_n``
     - top
     - time reference reset, active low, asynchronous. Synchronized into ``ref_clk`` and into ``clk``
   * - ``scan_en``
     - both
     - scan shift enable. Held low in functional mode

Reset of ``rst_n`` alone
   Every register on ``clk`` is reset. The job table is emptied (every entry disabled), the NACK FIFOs are emptied, slot and rank state is lost, and the timebase divisor returns to 156. ``out_valid``, ``nack_valid`` and ``cfg_rsp_valid`` are low in reset. ``in_ready``, ``cfg_ready`` and every slice's NACK link stay low from the time the reset reaches the logic behind them until the rank table of every slice has been initialized. At the slice, ``rst_n`` is registered at its pin, so the slice is in reset from the second rising edge that samples ``rst_n`` low, and ``in_ready`` is first high at the 258th rising edge after the first one that samples ``rst_n`` high. At the top, ``rst_n`` passes a two-stage synchronizer and the reset pipeline first, so the ports fall at most six cycles after ``rst_n`` is asserted, and a pulse of ``rst_n`` must span two rising edges of ``clk`` to be seen. There ``in_ready`` rises at the 277th rising edge after ``rst_n`` is released, and ``cfg_ready`` 126 cycles after ``in_ready``. A contribution that was partly accepted when reset came is lost, and no verdict is given for it. A beat offered in the first cycle in which ``in_ready`` is high again is accepted. The ``ref_clk`` divider keeps running.

Reset of ``ref_rst_n`` alone
   The ``ref_clk`` divider stops and ticks are masked in ``clk`` while the reset is asserted and for the synchronizer depth after it, so no tick, no timeout and no NACK retry comes from the reset. The core keeps running, contributions and configuration are served as usual, and the divisor keeps its value. Ticks resume after the release, counting from zero in the prescaler.

Ingress (contributions)
-----------------------

One ingress interface per slice. At the top its ports are ``s<k>_in_valid``, ``s<k>_in_data[511:0]``, ``s<k>_in_last`` and ``s<k>_in_ready`` for k = 0 to 7. The slice ports have the same names without the prefix.

A contribution is the beats from one accepted beat up to and including the next accepted beat with ``in_last`` high. A good contribution has exactly four beats: a header and three payload beats. The sender may leave bubbles between beats. A contribution of any other length (``in_last`` on beat 1, 2 or 3, or a fifth beat without ``in_last`` on beat 4) produces no verdict, no egress beat, no NACK and no change of state, and its beats are discarded up to and including the beat that carries ``in_last``.

Header beat fields (bits of ``in_data`` not listed are ignored):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - job
     - job number, 0 to 15
   * - 15:8
     - epoch
     - the epoch that the sender believes current
   * - 23:16
     - rank
     - the rank's row in the slice's rank table, 0 to 255
   * - 55:32
     - psn
     - packet sequence number
   * - 74:64
     - slot
     - slot of this PSN, which must equal slot base + (psn mod W)

``in_ready`` is driven by a register. It is low in reset and during the rank table's initialization. It may also fall when the verdict queue (16 contributions) or the NACK queue (8 NACKs) could not take every contribution already in flight. With ``out_ready`` and the NACK path never holding back, ``in_ready`` stays high and the slice accepts one beat every cycle (512 Gb/s).

Egress (payload with verdict)
-----------------------------

Ports ``s<k>_out_valid``, ``s<k>_out_data[511:0]``, ``s<k>_out_first``, ``s<k>_out_last``, ``s<k>_out_verdict[18:0]`` and ``s<k>_out_ready`` at the top, the same without the prefix at the slice.

Every good contribution, accepted or dropped, leaves as exactly three beats in ingress order: payload beats 1, 2 and 3 on ``out_data``, with ``out_first`` on the first and ``out_last`` on the third. ``out_verdict`` carries the same value on all three beats. A wrong-length contribution leaves nothing. The ALUs discard the payload of a drop.

``out_verdict`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - code (table below)
   * - 7:4
     - job from the header
   * - 18:8
     - slot from the header

.. list-table::
   :header-rows: 1

   * - code
     - verdict
     - meaning for the ALUs
   * - 0x0
     - accept-first
     - load the payload into the slot's accumulator
   * - 0x1
     - accept-merge
     - add the payload to the accumulator
   * - 0x2
     - accept-complete
     - add the payload and release the result
   * - 0x3
     - accept-single
     - load the payload and release it at once (fan-in 1)
   * - 0x8
     - drop-duplicate
     - PSN lower than the rank expects
   * - 0x9
     - drop-stale
     - older epoch at or above the rollback floor, or cancelled by a rollback
   * - 0xA
     - drop-gap
     - PSN higher than the rank expects
   * - 0xB
     - drop-busy
     - the slot holds another PSN
   * - 0xC
     - drop-error
     - a field check failed (table under Field checks)

Latency. With ``out_ready`` high, the egress idle and the four beats back to back, the first egress beat of a contribution is accepted exactly 7 cycles after its header beat was accepted: the header at edge 0, ``out_valid`` with the first beat visible after edge 6, that beat accepted at edge 7. With contributions back to back on one slice the latency stays at 7, because the egress needs three cycles for a contribution and the ingress four. The limit for any contribution that sees ``out_ready`` high throughout is 10 cycles. Bubbles between a contribution's beats add to both figures, one cycle each.

The egress ports are driven through a 3:1 mux from a queue of three beats. ``out_ready`` moves only the queue's read select and fill level, so a beat stays on the port until it is taken, and ``out_valid`` falls only after a take that empties the queue. The egress runs at one beat a cycle with any pattern of ``out_ready``.

Field checks
------------

A four-beat contribution is dropped with drop-error, and changes no state, when any of these holds:

- its job is disabled, or is being initialized after a write to its job table entry;
- its rank lies outside rank base to rank base + fan-in - 1 of the job, or the rank's word is not yet initialized;
- its slot field differs from slot base + (psn mod W).

Go-back-N rules
---------------

Each slice keeps, for each job, the current epoch E (8 bits), the rollback floor F and the oldest incomplete PSN L (24 bits each), and for each rank its expected PSN X, the epoch R of its last update and a NACK-pending bit P. After a job is initialized E = F = L = 0 and every rank of the job has X = 0, R = 0, P = 0. PSNs do not wrap during a job's life, and epochs compare only as equal or not equal. A sender uses an epoch only once a NACK carrying it has left the NACK port. At the slice, a NACK has left once its fourth flit is on ``nack_flit``.

Contributions on one slice take effect one at a time, in the order in which their last beats were accepted, and each sees every state change of the ones before it. The rules for a contribution with header epoch e, rank r and PSN p:

1. Rebase. If R differs from E, the rank's expected PSN is taken as X' = min(X, F); otherwise X' = X.
2. Stale. If e differs from E and p is at or above F, the verdict is drop-stale. Nothing changes.
3. Rank check (for e equal to E, and for e differing from E with p below F, which is handled like a current one). If p is below X' the verdict is drop-duplicate. If p is above X' the verdict is drop-gap, and unless P is set a rollback at g = X' follows. The rank is updated to X', R = E and P = 1 in both gap cases, and is left alone for a duplicate.
4. Slot check, for p equal to X'. The slot is s = slot base + (p mod W). If it is valid and holds another PSN, the verdict is drop-busy and a rollback at g = p follows, and the rank is not changed. If it is invalid, it becomes valid with PSN p, count 1 and its start time, and the verdict is accept-first. If it is valid and holds p, its count rises by one and the verdict is accept-merge. When the count reaches the job's fan-in the verdict is accept-complete (accept-single when the slot was invalid and the fan-in is 1), the slot becomes invalid and L rises by one.
5. Rank update on acceptance: X = p + 1, R = E, P = 0.

A rollback at PSN g:

- The new floor is F' = g when every rank has been rebased since the last rollback, and F' = min(g, F) otherwise. Every rank counts as rebased when the job has had no rollback since it was initialized, when L is above F (slot F has then completed in the current epoch, which needs every rank), and when a pass of the rank walk that started after the last rollback has ended. Ranks that arrivals rebase before then do not count. The bench cannot see the walk, so after a rollback it must accept either floor once a walk pass could have ended.
- E rises by one (modulo 256), F becomes F'.
- The slots of PSNs F' to L + W - 1 of the job become invalid.
- One NACK is queued with the job, the new E, the PSN F', the rank and the cause.
- The job's retry timer starts (below).

While a job has had 127 rollbacks since the rank walk last started a pass, a further gap or busy raises no rollback (the verdict and the rank update are as usual, and the loss is recovered by a timeout or by the senders' own retransmission timers), and a timeout or retry waits. The walk makes a pass over all 256 ranks at least every 2,048 cycles, and in each it sets R = E and X = min(X, F) for every rank whose R differs from E, so that an epoch that a silent rank holds never comes round to the current one again.

Timeouts and retries
--------------------

The slice counts ticks in a 27-bit time. A slot records the time of its first contribution, sampled at some cycle from the acceptance of its header to that of its last beat. A valid slot whose age (time minus start time, modulo 2^27) has reached the job's timeout causes a rollback at its PSN with cause timeout. The age stays at or above any timeout for 2^27 - 1,023 ticks (about 0.8 s at divisor 1), so a timed-out slot stays timed out until the scrubber has found it for as long as the rollback controller can take a request in that time. The scrubber finds such a slot no later than two ticks plus 512 cycles after the age reaches the timeout. Just before it raises the request the scrubber checks the slot again, and drops it for that pass if an arrival holds the slot or has read it since the scrub read, or if a rollback of any job is in flight. A request once raised is never dropped.

After every rollback the job's retry timer runs. When it has run for the job's timeout in ticks, and no contribution at PSN F with epoch E has been accepted since the rollback, the NACK for E and F is queued again with cause retry and the timer restarts. The timer stops when such a contribution is accepted, and when the job is written. When no other request or NACK waits, a retry's first flit is on ``nack_flit`` at most 22 cycles after the edge that samples the tick that completes its timer.

The NACK of a rollback is sent only after the rollback's slots are invalid. The time from the acceptance of the last beat of the contribution that causes a rollback to the first flit of its NACK on the slice link therefore bounds the clear time. That bound must stay within ``SLOTS``/4 cycles (192 at 768 slots) for a rollback over a full window (W = 512) while arrivals continue at one beat a cycle.

A rollback cancels every contribution of its job whose rank compare came before the clear and which, judged against the new E and F, carries an older epoch and a PSN at or above the new floor. A contribution that was already past its rank compare when the rollback was raised counts as older whatever the value of its epoch field, because its header came before the NACK with the new epoch could leave. Its writes are suppressed and its verdict is drop-stale, exactly as the rules give. A further rollback before its last beat leaves it cancelled. Under the sender rule above only a timeout can meet a contribution between its read and its write, because a gap or busy rollback takes effect before the next contribution's compare.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two contributions on one slot or one rank
     - processed in ingress order, the second sees the first's update
   * - arrival against a rollback of its job
     - arrivals before the rollback's contribution in ingress order are unaffected. Later ones see the new E and F
   * - arrival against a timeout rollback
     - a raised timeout takes effect between two contributions. An arrival that holds the slot, or has read it since the scrub read, keeps the timeout from being raised in that pass
   * - rank walk against an arrival on the same rank
     - an arrival that writes the rank between the walk's read and write wins, and the walk discards its write and moves on. An arrival that writes nothing does not delay the walk
   * - scrubber against an arrival on the same bank
     - the arrival has the bank. The scrubber reads in free cycles only
   * - job table write against traffic of that job
     - a contribution of that job whose last beat is accepted after the edge that samples ``jt_valid``, and whose header is accepted before the edge at which ``jt_done`` rises, is dropped with drop-error. One whose last beat is accepted at that edge or earlier is judged in the old entry, and one whose header is accepted at the rise of ``jt_done`` or later in the new one. At the top, where neither pulse is seen, a contribution of the written job is judged in the old entry when its last beat is accepted before the command, and in the new entry when its header is accepted after the response. One between may be judged in the old entry, dropped with drop-error or judged in the new entry, in that order in time
   * - NACKs of several slices at the NACK port
     - round robin over the slices, one NACK each per turn. NACKs of one slice stay in order
   * - reset against traffic
     - described under Clocks and resets

Configuration port (top)
------------------------

``cfg_valid``, ``cfg_data[63:0]``, ``cfg_last``, ``cfg_ready`` carry commands, and ``cfg_rsp_valid``, ``cfg_rsp_data[63:0]``, ``cfg_rsp_last``, ``cfg_rsp_ready`` carry responses. A command is one beat with ``cfg_last`` high. A packet of more beats is consumed up to its last beat and answered once with status 2. Every command gets exactly one response beat, with ``cfg_rsp_last`` high, in command order. ``cfg_ready`` is low while a command is being served.

Command beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - opcode: 1 job write, 2 job read, 3 divisor write, 4 divisor read
   * - 59:56
     - job index
   * - 42:0
     - job entry (job write) or divisor in 15:0 (divisor write)

Bits that a command does not use are ignored (55:43 always, 42:0 of a read, 42:16 of a divisor write).

Job entry:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - legal values
   * - 0
     - enable
     -
   * - 9:1
     - fan-in
     - 1 to 256
   * - 17:10
     - rank base
     - rank base + fan-in at most 256
   * - 28:18
     - slot base
     - a multiple of W, slot base + W at most ``SLOTS``, which is 768
   * - 32:29
     - window, log2 W
     - 0 to 9
   * - 42:33
     - timeout in ticks
     - 1 to 1,023

The rank ranges and slot windows of enabled jobs must not overlap.

Response beat: 63:60 the opcode, 59:56 the job index, 55:52 the status, and 42:0 the entry or divisor read (zero for writes and errors). The other bits are zero. A status-2 response echoes the opcode and job index of the packet's first beat. The fields of a job write are checked even when its enable bit is 0. Status 0 is done, 1 an unknown opcode, 2 a packet of more than one beat, and 3 an illegal field, in which case nothing changes. A job write is broadcast to every slice, which reinitializes the job's E, F, L and retry timer and, when the new entry is enabled, every rank of its new range and the valid bits of its new window. The valid bits of the old window are cleared too when the old entry was enabled. After reset every entry reads as zero. The response is sent only when every slice has finished and every NACK of the job queued before the write has left the NACK port, so no NACK of the job's earlier entry leaves after the response. While ``nack_ready`` is held low the response therefore waits as long as such a NACK waits. A divisor of 0 is illegal.

Timebase
--------

The ``ref_clk`` domain toggles a register every ``ref_clk`` cycle. The toggle is synchronized into ``clk``, and a prescaler in ``clk`` counts its edges and sends a one-cycle tick to every slice every divisor ``ref_clk`` cycles (default 156, about 1 us). The prescaler keeps its count when the divisor is written, so the first tick at the new divisor reaches the slices at most that many ``ref_clk`` cycles and 3 ``clk`` cycles after the write's response.

NACK port (top)
---------------

``nack_valid``, ``nack_slice[2:0]``, ``nack_job[3:0]``, ``nack_epoch[7:0]``, ``nack_psn[23:0]``, ``nack_rank[7:0]``, ``nack_cause[1:0]`` and ``nack_ready``. The NACK tells every rank of the job on that slice to resend from ``nack_psn`` with ``nack_epoch``. Causes: 0 gap, 1 busy, 2 timeout, 3 retry. The rank field is the rank of the contribution that caused a gap or busy rollback, and 0 otherwise.

The NACK port is driven through a 2:1 mux from a queue of two NACKs. ``nack_ready`` moves only the queue's read select and fill level, so a NACK stays on the port until it is taken, and ``nack_valid`` falls only after a take that empties the queue. The port passes one NACK a cycle with any pattern of ``nack_ready``.

Slice link ports
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``jt_valid``
     - in
     - one-cycle pulse with a job table write. After a reset it may come from the first cycle in which ``in_ready`` is high
   * - ``jt_index[3:0]``
     - in
     - job index
   * - ``jt_entry[42:0]``
     - in
     - the entry, laid out as in the configuration command
   * - ``jt_done``
     - out
     - one-cycle pulse when the write has been applied, the job initialized, and every NACK of the job queued before the write has been sent and its credit has come back on ``nack_credit``
   * - ``tick``
     - in
     - one-cycle timebase tick, at least 6 cycles apart
   * - ``nack_flit_valid``
     - out
     - a flit of a NACK record is on ``nack_flit``
   * - ``nack_flit[15:0]``
     - out
     - four flits a NACK, low bits first
   * - ``nack_credit``
     - in
     - one-cycle pulse that returns one NACK of buffer space

The NACK record is 64 bits: 3:0 job, 11:4 epoch, 35:12 PSN, 43:36 rank, 45:44 cause, the rest zero. The slice starts with 4 credits after reset, spends one for each NACK and sends its four flits on four consecutive cycles. The top returns a credit when the NACK has entered its port queue. A slice has only the jt write ports that it uses: it never sees a job read.

Scan ports
----------

The slice has ``scan_in[7:0]`` and ``scan_out[7:0]``, the top ``scan_in[2:0]``, ``scan_out[2:0]`` and ``s<k>_scan_in[7:0]``, ``s<k>_scan_out[7:0]``. With ``scan_en`` low the scan outputs carry no function. They are held low in the RTL and carry the last flop of each chain once the chains are stitched, so nothing may be read from them in functional mode. The chains are stitched after placement.
