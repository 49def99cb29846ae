Integration notes
=================

The engine is delivered as one hard block, ``are_top``, which holds eight hardened slices (``are_slice``) and the shared top logic. It takes contributions from the switch's packet pipeline on eight ingress buses and hands each one to the reduction ALUs with its verdict on eight egress buses. It also has a configuration port and one merged NACK port. The ports and their rules are specified in *Interface*, and the design behind them in *Aggregation reliability engine: specification*.

Release 1.6 is commit 4184f86. In a clean clone of it ``make signoff`` gives SIGNOFF PASS at both levels, with the record compared, and all 9 own checks pass, so release 1.6 is signed off by the specification's rule, and ``signoff run --release`` passes at both levels (run ``release_1_6``). The figures below come from that run unless a row names another. Release 1.6 has the RTL of release 1.5 (ca90ee1), which mended four function faults of release 1.4: the slice's time is 27 bits, a rollback in a contribution's commit cycle cancels it, a retry is not granted in its job's rollback cycle, and a job write's response waits until the job's NACKs queued before it have left the NACK port (*Interface*, "Configuration port (top)"). Release 1.6 lays both levels out again, with the top's input hold margin counting the offset of its registers from the slices' (see Clocks).

Outline and slices
------------------

``are_top`` is a 2:1 rectangle of 697.68 by 348.84 um (0.243 mm2). Its eight slices, 161.84 by 160.38 um each, stand in two rows of four, with 12 um channels between them and strips of at most 12 um round them.

.. list-table::
   :header-rows: 1

   * - row
     - slices, west to east
     - lower edge (um)
     - orientation
     - bus pins on
   * - north
     - ``u_slice0`` to ``u_slice3``
     - 180.36
     - R0
     - the north edge of the die
   * - south
     - ``u_slice4`` to ``u_slice7``
     - 8.10
     - MX
     - the south edge of the die

The slices' lower-left corners are at x = 12.0, 185.81, 359.62 and 533.42 um in both rows. The top logic (configuration decoder, job table, timebase, NACK merge and reset logic) fills the 12 um west strip, and the link registers of each slice sit in the centre channel at the slice's inner edge. The top routes signals on M1 to M7 and keeps M8 and M9 for power. The slices' abstract blocks every routing layer over them, so nothing of the chip may route across the block on M1 to M7.

Pin order
---------

Each slice's buses leave the die on the long edge beside that slice, on M5. ``s<k>_in_data[i]`` stands beside ``s<k>_out_data[i]``, and both buses are centred on the slice's datapath spine, so the switch's ingress and the ALU's operand bus can run straight out of the edge. The valid, ready, first, last and verdict pins of a slice sit in the gap at the middle of its buses, and ``s<k>_scan_in`` and ``s<k>_scan_out`` sit at the two ends. The configuration and NACK ports, ``scan_en``, ``scan_in[2:0]`` and ``scan_out[2:0]`` are on the west edge on M4, and the clocks and resets at its south end.

``doc/pin_order_are_top.csv`` gives every pin group of the top with its side, layer, place along the side, pitch and interface, and ``doc/pin_order_are_slice.csv`` does the same for the slice. ``make pin-order`` writes both from the final DEF. For example, the table's row for ``s0_in_data[0:511]`` gives the north edge, M5, 512 pins from x = 38.41 to 147.18 um at a 0.192 um pitch, with one 3.07 um gap at the spine. The exact shapes are in the LEF view.

Clocks
------

Both clocks enter at the southwest corner on the west edge, ``clk`` at y = 2.03 um and ``ref_clk`` at y = 2.22 um. ``ref_clk`` needs no phase relation to ``clk``. The ``clk`` trunk runs up the west strip to the centre channel and along it to the eight slice clock pins, and each slice has its own tree below its pin. The specification allows at most 595 ps of insertion delay from the ``clk`` port to any register and 100 ps of skew over all registers, so that the packet pipeline and the ALUs can be balanced against the engine.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - limit
     - measured
   * - ``clk`` port to the slice clock pins
     - 300 ps (plan)
     - 338.3 to 340.5 ps (sign-off's extraction, which the flow uses)
   * - mean arrival at the top's registers (flat, with derate)
     -
     - 494.3 ps (360.8 ps at the fast corner)
   * - mean arrival at the slices' registers (flat, with derate)
     -
     - 490.3 ps (354.2 ps at the fast corner)
   * - mean arrival at a slice's registers, from its pin
     - 250 ps (plan)
     - 190.0 ps at the port registers (110.9 ps at the fast corner), slice sign-off
   * - largest insertion through the hierarchy, with derate
     - 595 ps
     - 560.8 ps, at a register of the NACK merge's FIFO 0
   * - spread over all registers
     - 100 ps
     - 87.9 ps over 59,261 registers

The figures come from the flat check and the slice's sign-off of run ``release_1_6``. The chip's clock should reach the ``clk`` port so that the engine's registers see the edge together with the registers of the packet pipeline and the ALUs that face them. The flat check reads the mean arrival at the top's own registers 494.3 ps after the port at the slow corner (360.8 ps at the fast corner), and the mean over every register of the engine 490.5 ps (354.5 ps), because the slices hold 56,496 of its 59,261 registers. Sign-off counts the port budgets from the former, the flat check from the latter. The two differ by +3.9 and +6.3 ps, and the top's ECO stage gives its input paths that much more hold (see Input hold of the slices and the top), so both readings meet every budget. The mean arrival of each corner is stated in the delivered SDC (see Hand-off views).

The trunk misses the plan's 300 ps to the slice pins. Each column of two slices has two buffers in series, the second added to bring the slices' registers to the top's, whose trees have no delay left to give up. The slices' trees stay well inside their 250 ps, so the insertion limit holds, with 34.2 ps to spare.

Resets
------

``rst_n`` and ``ref_rst_n`` are asynchronous and active low, enter beside the clocks at the southwest corner, and may be asserted at any time. The engine synchronizes each into its own domain, and every register behind the synchronizers resets synchronously, so the clocks must run while a reset is asserted. ``scan_en`` must be held low in functional operation.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``rst_n``
     - Every register on ``clk`` is reset. The job table is emptied, the NACK FIFOs are emptied, and slot and rank state is lost. ``out_valid``, ``nack_valid`` and ``cfg_rsp_valid`` are low. ``in_ready`` and ``cfg_ready`` fall at most six cycles after ``rst_n`` is asserted and stay low until every rank table has been initialized, 256 cycles after the slices leave reset, and the configuration port stays off until 384 cycles after the stretched reset ends. A pulse must span two rising edges of ``clk`` to be seen. The ``ref_clk`` divider keeps running.
   * - ``ref_rst_n``
     - The ``ref_clk`` divider stops and ticks are masked, so no timeout and no NACK retry come from the reset. Contributions and configuration are served as usual, and the divisor keeps its value.

The switch should wait for ``in_ready`` and ``cfg_ready`` after a reset rather than count cycles. A beat offered in the first cycle in which ``in_ready`` is high again is accepted. The full rules are in *Interface*, "Clocks and resets".

Port budgets and timing
-----------------------

A budget is the external delay that the engine allows on an interface, on its inputs and its outputs alike, counted from the mean clock arrival at the engine's registers. For the ingress, for example, the switch may take up to 350 ps after that arrival to drive ``in_valid``, ``in_data`` and ``in_last``, and its path from ``in_ready`` to its own registers may take up to 350 ps as well. The bus ports have no register at the top, only a port buffer between the die edge and the slice pin. ``out_ready`` is the one bus input without a register at the slice, and it reaches only the read select and fill level of the slice's three-beat egress queue, so it may come through a little logic on the ALU's side.

``make check-views`` reads the top's LEF and Liberty view into a plain timing session with the delivered SDC, sets each interface's budget from the mean arrival, and reports the time that the outside may take on the worst port of each interface. The table gives the setup margin over the budget at the slow corner and the hold margin at the fast corner.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - budget
     - outside may take, slow (setup margin)
     - hold margin, fast
   * - ingress inputs
     - ``s<k>_in_valid``, ``s<k>_in_data``, ``s<k>_in_last``
     - 350 ps
     - 649.1 ps (+299.1)
     - +45.1 ps
   * - ingress output
     - ``s<k>_in_ready``
     - 350 ps
     - 689.0 ps (+339.0)
     - +65.5 ps
   * - egress outputs
     - ``s<k>_out_valid``, ``_data``, ``_first``, ``_last``, ``_verdict``
     - 400 ps
     - 512.3 ps (+112.3)
     - +47.3 ps
   * - egress input
     - ``s<k>_out_ready``
     - 400 ps
     - 509.6 ps (+109.6)
     - +49.6 ps
   * - configuration inputs
     - ``cfg_valid``, ``cfg_data``, ``cfg_last``, ``cfg_rsp_ready``
     - 550 ps
     - 666.1 ps (+116.1)
     - +40.4 ps
   * - configuration outputs
     - ``cfg_ready``, ``cfg_rsp_*``
     - 550 ps
     - 629.4 ps (+79.4)
     - +50.9 ps
   * - NACK input
     - ``nack_ready``
     - 550 ps
     - 620.6 ps (+70.6)
     - +46.4 ps
   * - NACK outputs
     - ``nack_*``
     - 550 ps
     - 580.4 ps (+30.4)
     - +48.6 ps

These margins come from the Liberty views of the release database (``make check-views``, run ``release_1_6``), which are a model, and every one is an estimate. Sign-off's timing of the top on the same database, with its parasitics, gives +34.5 ps of setup at the slow corner and +8.1 ps of hold at the fast corner. Bits 55 to 43 of ``cfg_data`` are ignored by the engine and have no arc in the view. The scan and reset ports carry no budget of the specification, and the delivered SDC gives their constraints.

Input hold of the slices and the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress data's hold delay sits inside the slices. The slice's ECO stage gives each of its ``in_data``, ``in_valid`` and ``in_last`` paths delay cells until it keeps 36 ps of hold against the slice's own constraints, and the top's ECO stage gives every other input path of the top delay cells until it keeps 6.7 ps more than the offset of the top's registers after the slices', as its layout stands: 5 ps to keep, 1.7 ps for the ECO's own routes, and the offset, by which the flat check's reading of an input's hold lies below sign-off's (``flow/are_slice/hold_margins.tcl`` and ``flow/are_top/hold_margins.tcl``). On release 1.6 the ECO read the offset at +7.9 ps and kept 14.6 ps. So the top's ingress bits carry only their port buffer. The slice's fast view asks these requirements of its input pins, in ps (the first entry of each table and, in brackets, its largest, over the group's pins and both edges; ``scripts/view_requirements.py``):

.. list-table::
   :header-rows: 1

   * - slice pins
     - setup
     - hold
   * - ``in_data``
     - 8.9 (52.8)
     - 52.6 (64.8)
   * - ``in_valid``
     - -7.0 (35.4)
     - 51.9 (64.2)
   * - ``in_last``
     - -3.2 (44.7)
     - 44.9 (57.2)
   * - ``out_ready``
     - 61.1 (113.8)
     - 67.2 (79.4)
   * - ``jt_entry``, ``jt_index``, ``jt_valid``
     - -26.6 to -10.1 (18.2 to 31.4)
     - 65.6 to 80.4 (78.6 to 92.8)
   * - ``nack_credit``, ``tick``, ``rst_n``, ``scan_in``
     - -38.5 to -24.3 (2.2 to 21.4)
     - 74.0 to 80.4 (87.0 to 93.3)

The figures come from the slice's fast view of run ``release_1_6``. The top meets them in its own register paths. A design that builds its own top around the slice should give these pins that hold.

Scan
----

The chip has 67 scan chains, shifted with ``scan_en`` high and both clocks at 100 MHz (the ``shift`` mode). Each chain stays on one clock, and none ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - length (cells)
   * - 2 of the top
     - ``scan_in[1:0]`` to ``scan_out[1:0]``, west edge
     - ``clk``
     - up to 1,384
   * - 1 of the top
     - ``scan_in[2]`` to ``scan_out[2]``, west edge
     - ``ref_clk``
     - 3
   * - 8 in each slice, 64 in all
     - ``s<k>_scan_in[7:0]`` to ``s<k>_scan_out[7:0]``, long edge beside the slice
     - ``clk``
     - 881 or 882

The slice chains run from the chip's pins to the slice pins over unregistered top-level wires. In shift mode the tester may take 30% of the shift period at each chip scan pin. With ``scan_en`` low the scan outputs carry no function. The project's own scan check flushes every chain of the chip in simulation.

Power
-----

The supply is brought in through bumps on the top's M9 mesh. The slices carry their own grid up to M6 straps (5.4 um apart for each net), which are their supply pins, all 30 of each net offered in the slice's LEF. The top crosses them with M7 straps of 0.544 um on a 5.4 um pitch, and its M8 and M9 meshes have straps of 2.0 um on a 6 um pitch for each net, the widest that the kit allows. Each bump is taken as a 16 um square pad on the M9 mesh, feeding every strap crossing of its net under it. The bumps of each net stand on an array of 43.4 by 43.1 um, with the other net's at the centres between them, so neighbouring bumps are 30.6 um apart, and a column of each net stands 10.9 um either side of every slice's middle: 120 VDD bumps (836 feed points) and 128 VSS bumps (968). The pad size and pitch are this project's assumption for a micro-bump array, not a figure of the kit, and the pads are not drawn in the GDS. ``build/are_top/power_sources.toml`` lists the feed points.

The specification's 3% static drop is shared out as 1% inside a slice and 2% in the top, because the drops of the two levels add.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - power of one slice (sign-off workload)
     -
     - 81.29 mW
   * - current of one slice at its M6 straps
     -
     - about 116 mA
   * - power of the top alone
     -
     - 5.58 mW (the chip's less eight slices)
   * - power of the chip
     -
     - 655.9 mW
   * - static drop inside a slice
     - 1%
     - 0.48% VDD, 0.48% VSS
   * - static drop in the top
     - 2%
     - 1.80% VDD, 1.68% VSS
   * - static drop, slice and top together
     - 3%
     - 2.28% VDD, 2.15% VSS (own check ``ir_sum``)

The SRAM powers are the specification's figures (1.5 mW for each 128x64, 1.2 mW for each 256x34 and 3 mW for each 64x256), not a model's, so every power and drop figure is an estimate.

Hand-off views
--------------

``make views`` builds the hand-off views of both levels under ``build/handoff`` from the routed databases, and from a clean checkout it first runs the flow of both levels to GDS. ``make check-views`` then checks the top's views as above at every corner and once on a bad input (``tests/cases/views_late_ingress``), and ``make pin-order`` writes the pin tables.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - ``are_top.gds``, ``are_slice.gds``
     - the layout of ``are_top`` with the slices merged in, and the slice's own
   * - LEF
     - ``are_top.lef``, ``are_slice.lef``
     - outline, pins, blockages and supply pins
   * - Liberty
     - ``are_top_<corner>.lib``, ``are_slice_<corner>.lib``
     - a timing model for the slow, fast and typical corners, each written in a session with only its own corner loaded
   * - netlist
     - ``are_top.v``, ``are_slice.v``
     - the routed Verilog netlist
   * - SPEF
     - ``are_top.spef``, ``are_slice.spef``
     - the parasitics of the routed layout
   * - SDC
     - ``are_top.func.sdc``, ``are_top.shift.sdc`` and the slice's two
     - the constraints of each mode

The project's constraints count every port from the register nearest the mean clock arrival, which a procedure of the sign-off command finds on the loaded layout. The delivered SDC reads without it. It states the mean arrival of each corner as a number, measured in its own session on the routed database and parasitics, with a comment that names the run, and adds it to the port delays. Set the Tcl variable ``sdc_corner`` to ``slow``, ``fast`` or ``typical`` before reading it (``slow`` by default). ``make views HANDOFF_RUN=NAME`` names the run in the SDC and in the notes, which takes the commit by default. ``build/handoff/README`` lists the files, the arrivals and the slack of the view sessions of the build it comes with.

Estimates
---------

The SRAM macros come with a typical timing view only, which is used at every corner with a 10% derate. Inside ``are_top`` the slices are timed by their Liberty views, not by their parasitics. Every figure that rests on either is an estimate. That covers the arcs of the slow and fast Liberty views that pass through an SRAM, every arc of the top's views that reaches into a slice (nearly every port of the table above), the power and IR drop figures, and the slack of paths into and out of the SRAMs.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure and cause
   * - DRC coverage
     - each sign-off run draws 490 of the top's 2,450 windows and 58 of the slice's 289. The release 1.6 layouts passed the default draw at each level (run ``release_1_6``) and seeds 1 and 2 at the slice (25,054 and 24,361 markers, all in stock rules); no further draw of the top was run on them, so its layout has been read in one draw, a fifth of its windows. Each draw is independent of the others, so some windows of either level may not have been read
   * - rollback budget
     - the slice bench spends the budget with gap rollbacks in jobs 3, 8 and 12 and, from commit af463f7, with busy rollbacks in every job (run ``budget``). Each job's budget ran out at exactly 127 rollbacks, and the run accepts 127 or more, because no port shows when a walk pass starts, so a budget one too large would pass. For the same reason the protocol model's case of a loss while the budget is spent is not run (*Protocol models*)
   * - timeout rollback after a rank compare
     - release 1.1 can give drop-stale for a contribution whose PSN lies below the floor of a timeout rollback that lands between its rank compare and its commit, where *Interface* ("Timeouts and retries") handles it like a current one. The go-back-N recovery resends, so no payload is merged wrongly. Release 1.2 fixes it (commit cafe5d1, run ``merge_stale_at_commit``), so only a chip built on release 1.1 is affected
