Integration notes
=================

The engine is delivered as one hard block, ``are_top``, which holds the eight hardened slices (``are_slice``) and the shared top logic. It takes contributions from the switch's packet pipeline on eight ingress buses and hands each one to the reduction ALUs with its verdict on eight egress buses. It also has a configuration port and one merged NACK port. The ports and their rules are specified in *Interface*, and the design behind them in *Aggregation reliability engine: specification*.

Latency and throughput
----------------------

With ``out_ready`` high and the four beats of a contribution back to back, the first egress beat is accepted exactly 7 cycles after the header beat. *Interface*, "Egress (payload with verdict)", defines how the count is taken.

The ALUs can schedule on this figure because the slice pipeline runs on a fixed schedule. Both SRAM reads are addressed from the ingress register, the rank compare takes one cycle, and nothing in the path waits on another contribution or on the outcome of the checks. A drop takes the same path as an accept, and every good contribution leaves as three beats in ingress order, so the ALUs see one egress contribution for every ingress contribution. Back-to-back contributions keep the same latency, because the egress needs three cycles for a contribution and the ingress four. The latency grows only when the sender pauses inside a contribution, since nothing is committed before its last beat, or when the ALUs hold ``out_ready`` low. A contribution of the wrong length leaves nothing, so an ALU that counts contributions should count egress beats with ``out_first``, not headers.

Each slice accepts one beat every cycle for as long as ``out_ready`` and the NACK port keep up, which is 512 Gb/s a slice.

Verdict
-------

``s<k>_out_verdict`` carries the verdict code, the job and the slot from the header, and holds the same value on all three beats of a contribution. The ALU addresses its accumulator by job and slot, and takes from the code whether to load, add, release or discard. A job with a fan-in of one gets accept-single, which loads the payload and releases it at once. The field layout and the codes are in *Interface*, "Egress (payload with verdict)".

Senders
-------

The engine relies on the senders behaving as go-back-N senders. A sender uses an epoch only after a NACK that carries it has left the NACK port, resends from the PSN of a NACK with its epoch, and keeps a retransmission timer of its own that resends from its oldest PSN without a result. The engine's own retry timer covers a lost NACK, but the protocol model shows one case that only the sender's timer recovers: every rank loses the same PSN while the job has used its rollback budget for the current walk pass, so that no slot is valid and every rank's NACK-pending bit is set.

Pin order
---------

Each slice's buses leave the die on the long edge beside that slice, slices 0 to 3 on the north edge and slices 4 to 7 on the south edge, from west to east. Along the edge ``in_data[i]`` stands beside ``out_data[i]``, and both buses are centred on the slice's datapath spine, so the switch's ingress and the ALU's operand bus can run straight out of the edge. The valid, ready, first, last and verdict pins of that slice sit with its buses, and ``s<k>_scan_in`` and ``s<k>_scan_out`` sit beside the slice on the same edge.

The configuration ports, the NACK ports, ``scan_en``, ``scan_in[2:0]`` and ``scan_out[2:0]`` are on the west edge. ``clk``, ``ref_clk``, ``rst_n`` and ``ref_rst_n`` enter at the southwest corner. The exact pin positions are in the LEF view.

Clocks and resets
-----------------

Both clocks come from the switch's clock spine into the southwest corner, and ``ref_clk`` needs no phase relation to ``clk``. The tree inside the engine has at most 595 ps of insertion delay from the ``clk`` port to any register, with at most 100 ps of skew, so that the packet pipeline and the ALUs can be balanced against it.

``rst_n`` and ``ref_rst_n`` are asynchronous and active low, and either may be asserted at any time. The engine synchronizes both. The clocks must run while a reset is asserted, because every register behind the synchronizers resets synchronously. After ``rst_n`` is released, ``in_ready`` and ``cfg_ready`` stay low until every rank table has been initialized, so the switch should wait for ready rather than count cycles. ``scan_en`` must be held low in functional operation. What each reset does alone is in *Interface*, "Clocks and resets".

I/O budgets
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - budget
   * - ingress
     - ``s<k>_in_valid``, ``s<k>_in_data``, ``s<k>_in_last``, ``s<k>_in_ready``
     - 350 ps
   * - egress
     - ``s<k>_out_*``
     - 400 ps
   * - configuration
     - ``cfg_*``
     - 550 ps
   * - NACK
     - ``nack_*``
     - 550 ps

A budget is the external delay that the engine allows on an interface, on its inputs and its outputs alike. It counts from the mean clock arrival at the engine's registers. For the ingress, for example, the switch may take up to 350 ps after that arrival to drive ``in_valid``, ``in_data`` and ``in_last``, and its path from ``in_ready`` to its own registers may take up to 350 ps as well. The bus ports have no register at the top, only a port buffer between the die edge and the slice pin. ``out_ready`` drives the load enable of the slice's egress register directly, so it should come from a register on the ALU's side.

Hand-off views
--------------

``make views`` builds the hand-off views from the routed databases of both levels.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the layout of ``are_top`` with the slices merged in
   * - LEF
     - the abstract of ``are_top`` (outline, pins, obstructions and supply pins), and one for ``are_slice``
   * - Liberty
     - a timing model of ``are_top`` for each corner
   * - netlist
     - the routed Verilog netlist of each level
   * - SPEF
     - the extracted parasitics of each level for each corner
   * - SDC
     - the constraints of each mode (``func`` and ``shift``)

Estimates
---------

The SRAM macros come with a typical timing view only. Their timing is used at every corner with a 10% derate, and their power is taken as 1.5 mW for each 128x64, 1.2 mW for each 256x34 and 3 mW for each 64x256 rather than from a model. Every figure that rests on them is therefore an estimate. That covers the slack of paths into and out of the SRAMs, the arcs in the Liberty views that pass through them, the power figures and the IR drop, and the figures in our reports are marked as estimates where it applies.
