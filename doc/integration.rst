Integration notes
=================

The engine is delivered as one hard block, ``are_top``, which holds eight hardened slices (``are_slice``) and the shared top logic. It takes contributions from the switch's packet pipeline on eight ingress buses and hands each one to the reduction ALUs with its verdict on eight egress buses. It also has a configuration port and one merged NACK port. The ports and their rules are specified in *Interface*, and the design behind them in *Aggregation reliability engine: specification*.

Release 1.3 is commit 052eff5. In a clean clone of it ``make signoff`` gives SIGNOFF PASS at both levels and every own check passes, the four-state reset check included, and ``signoff run --release`` gives SIGNOFF PASS at both levels. The figures below come from that run, ``release_1_3``, unless a row names another run. Its layouts are byte for byte those of run ``hold_margin``; the slice's and the clock tree are those of release 1.2, and the top has 1,017 fewer hold delay cells on its input paths.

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
     - 352.2 to 360.9 ps (sign-off's extraction; 313.0 to 317.4 ps by the flow's)
   * - mean arrival at the top's registers (flat, with derate)
     -
     - 524.8 ps (383.3 ps at the fast corner)
   * - mean arrival at the slices' registers (flat, with derate)
     -
     - 525.7 ps (378.0 ps at the fast corner)
   * - mean arrival at a slice's registers, from its pin
     - 250 ps (plan)
     - 210.7 ps (121.3 ps at the fast corner), slice sign-off
   * - largest insertion through the hierarchy, with derate
     - 595 ps
     - 586.6 ps, at a rollback register of slice 5
   * - spread over all registers
     - 100 ps
     - 81.4 ps over 58,916 registers

The figures come from run ``top_clock_aim``, and the flat check of run ``release_1_3`` read the same means. The chip's clock should reach the ``clk`` port so that the engine's registers see the edge together with the registers of the packet pipeline and the ALUs that face them. The flat check reads the mean arrival at the top's own registers 524.8 ps after the port at the slow corner (383.3 ps at the fast corner), and the mean over every register of the engine 525.6 ps (378.2 ps), because the slices hold 56,152 of its 58,916 registers. Sign-off counts the port budgets from the former. The two differ by -0.8 and +5.1 ps (see Open items). The top's input paths keep the hold slack to meet either reading. The mean arrival of each corner is stated in the delivered SDC (see Hand-off views).

The trunk misses the plan's 300 ps to the slice pins. Each column of two slices has two buffers in series, the second added to bring the slices' registers to the top's, whose trees have no delay left to give up. The slices' trees stay well inside their 250 ps, so the insertion limit holds, with 8.4 ps to spare.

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
     - 653.4 ps (+303.4)
     - +42.3 ps
   * - ingress output
     - ``s<k>_in_ready``
     - 350 ps
     - 622.8 ps (+272.8)
     - +90.2 ps
   * - egress outputs
     - ``s<k>_out_valid``, ``_data``, ``_first``, ``_last``, ``_verdict``
     - 400 ps
     - 466.5 ps (+66.5)
     - +53.0 ps
   * - egress input
     - ``s<k>_out_ready``
     - 400 ps
     - 486.7 ps (+86.7)
     - +49.4 ps
   * - configuration inputs
     - ``cfg_valid``, ``cfg_data``, ``cfg_last``, ``cfg_rsp_ready``
     - 550 ps
     - 629.5 ps (+79.5)
     - +43.7 ps
   * - configuration outputs
     - ``cfg_ready``, ``cfg_rsp_*``
     - 550 ps
     - 624.2 ps (+74.2)
     - +46.9 ps
   * - NACK input
     - ``nack_ready``
     - 550 ps
     - 615.6 ps (+65.6)
     - +54.7 ps
   * - NACK outputs
     - ``nack_*``
     - 550 ps
     - 612.1 ps (+62.1)
     - +48.8 ps

These margins come from the Liberty views of the release database (``make check-views``, run ``release_1_3``), which are a model, and every one is an estimate. Sign-off's timing of the top on the same database, with its parasitics, gives +27.9 ps of setup at the slow corner (from ``nack_ready``) and +7.8 ps of hold at the fast corner. Against release 1.2, whose top put a delay cell on every input path with less than 25 ps of hold where release 1.3 takes 20 ps, the ingress inputs' hold margin at the fast corner fell from +47.7 to +42.3 ps and the configuration inputs' from +47.5 to +43.7 ps, the ingress inputs' setup margin rose from +278.6 to +303.4 ps, and the other margins moved by less than 2 ps. Against release 1.1 the bus ports' setup margins at the slow corner fell by 19 to 42 ps, the configuration and NACK ports' moved by -19 to +7 ps, and the hold margins moved by -13 to +14 ps. Every margin stays positive. The budgets now count from 478.7 ps instead of 463.8 ps at the slow corner, since the top's registers follow the slices' later clock, and at the slice pins the ingress data must arrive 11.9 ps earlier and the egress data leaves 57.1 ps later than on release 1.1. The slices' clock pins come some 20 ps later, which accounts for part of the egress change and works against the ingress one. The rest lies in the slice's views after the merge fix and was not traced further. Bits 55 to 43 of ``cfg_data`` are ignored by the engine and have no arc in the view. The scan and reset ports carry no budget of the specification, and the delivered SDC gives their constraints.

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
     - up to 1,383
   * - 1 of the top
     - ``scan_in[2]`` to ``scan_out[2]``, west edge
     - ``ref_clk``
     - 3
   * - 8 in each slice, 64 in all
     - ``s<k>_scan_in[7:0]`` to ``s<k>_scan_out[7:0]``, long edge beside the slice
     - ``clk``
     - 874 or 875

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
     - 81.24 mW
   * - current of one slice at its M6 straps
     -
     - about 116 mA
   * - power of the chip
     -
     - 656.2 mW
   * - static drop inside a slice
     - 1%
     - 0.47% VDD, 0.48% VSS
   * - static drop in the top
     - 2%
     - 1.80% VDD, 1.68% VSS
   * - static drop, slice and top together
     - 3%
     - 2.26% VDD, 2.15% VSS (own check ``ir_sum``)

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
   * - clock reference of the port budgets
     - the top's registers come 0.8 ps before the mean over every register of the engine at the slow corner and 5.1 ps after it at the fast one (runs ``top_clock_aim`` and ``release_1_3``; 5.2 and 10.0 ps after it on release 1.1; a fifth attempt, run ``top_clock_trim``, was not kept). The top's register trees are SLVT above their LVT leaves and speed up less from the slow corner to the fast one than the slices' LVT trees. Sign-off counts the ports from the top's own mean, the flat check from the engine's, and both pass, the flat check with +7.4 ps of hold at the fast corner. A clock edge aimed at the engine's mean gives the ports slightly less hold margin than sign-off reads
   * - DRC coverage
     - each sign-off run draws 490 of the top's 2,450 windows and 58 of the slice's 289. The release layouts passed the slice's default draw and seeds 1 to 4 and the top's default draw and seeds 1 and 2 (runs ``release_1_1_release``, ``release_1_2`` and, for the top, ``release_1_3``; the slice's release 1.3 GDS is that of release 1.2). Each draw is independent of the others, so some windows of either level may not have been read
   * - rollback budget
     - the slice bench spends the budget with gap rollbacks in jobs 3, 8 and 12 and, from commit af463f7, with busy rollbacks in every job (run ``budget``). Each job's budget ran out at exactly 127 rollbacks, and the run accepts 127 or more, because no port shows when a walk pass starts, so a budget one too large would pass. For the same reason the protocol model's case of a loss while the budget is spent is not run (*Protocol models*)
   * - timeout rollback after a rank compare
     - release 1.1 can give drop-stale for a contribution whose PSN lies below the floor of a timeout rollback that lands between its rank compare and its commit, where *Interface* ("Timeouts and retries") handles it like a current one. The go-back-N recovery resends, so no payload is merged wrongly. Release 1.2 fixes it (commit cafe5d1, run ``merge_stale_at_commit``), so only a chip built on release 1.1 is affected
