Top, clock tree through the hierarchy and hold repair
=====================================================

The top's second full sign-off (``are_top_west_merge``) met setup and hold, but the
project's flat timing read 634.8 ps of clock insertion against the specification's 595 ps
and 131.2 ps of spread against 100 ps, and the routed top held 15,606 hold buffers, about
half its placed cells. This record follows the runs from commit e89b0f7 to commit fda8600.
Each run took the top from the stage that changed (``make gds-top``, 4 threads, on the slice
of the run named), then sign-off's timing and clock checks (``--only
slack,electrical,clocks``) and the own checks ``flat_timing`` and ``cell_classes``.

Causes
------

The late end of the spread was the NACK merge. Each of its 96 FIFO clock gates drove 14 to
16 registers spread over both halves of the west strip, up to 190 um apart, with about eight
tree buffers under each gate. One gate's registers came at 556 to 606 ps once routed. The
two boxes of the single merge fence held every FIFO's registers wherever the placer put them.

The hold buffers were not where the plan expected them. Following every hold chain in the
routed database gave 12,254 of 15,678 cells (78%) on the ingress buses, about three BUFx2 for
each bit between the input port buffer and the slice pin, 1,064 inside the merge and about 850
at the job table. The slice-facing link registers had none, so moving them to an earlier tap
would not have removed any.

The flow's extraction took every via for a short, because the kit's technology LEF gives the
cut layers no resistance, while sign-off gives 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7 and 6.3 on V8 and V9. The trunk is mostly wire and via stacks, so the flow
read the slice clock pins early, and on ``out_ready`` it read hold 16 ps better and setup
9 ps worse than sign-off.

Fixes
-----

- Each FIFO's entry registers have a fence of their own, on the side of the slice that feeds
  their link, stacked outward from the channel's mouth, and the pointers and arbiter share a
  fence by the NACK ports (``flow/are_top/west_logic.tcl``). The west strip has a third tap,
  among the job table's registers in the mouth.
- The trunk takes BUFx16f in SLVT, and the register trees SLVT buffers, with the don't-use
  list lifted only around the tree builder (about 360 cells, 1.5% of the top).
- The top's stages give each via cut sign-off's resistance (``VIA_RESISTANCE``).
- Hold repair may use the kit's HB delay cells, which the platform's don't-use list bars, and
  leaves the ``out_ready`` nets to the ECO, which pads each port with at most two SLVT
  buffers from margins measured against sign-off (``PORT_HOLD_MARGIN`` 13 ps,
  ``PORT_SETUP_ROOM`` 7 ps).
- Routing keeps a 0.1 um obstruction along the slices' west and east sides, where a via pad
  on the last track had come 53 nm from the slice's blocked area (one router violation left
  after six rounds, on the combined build).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - slice clock pins (flow)
     - sign-off setup / hold
     - flat timing
     - hold buffers
     - router
   * - before (e89b0f7, second full sign-off)
     - 313.5 to 317.7 ps
     - +4.7 / +1.5 ps
     - insertion 634.8, spread 131.2 ps
     - 15,606
     - 0
   * - per-FIFO fences, three west taps, delay cells
     - 312 to 314 ps
     - -4.9 / -10.7 ps (``out_ready``)
     - insertion 601.1, spread 94.5 ps
     - 6,352
     - 0
   * - with via resistance and an SLVT trunk (new slice)
     - 272.5 to 273.9 ps
     - -11.7 / -7.8 ps (``out_ready``)
     - insertion 529.9, spread 58.5 ps
     - 5,668
     - 0
   * - SLVT trees, ``out_ready`` left to the ECO, margins 13 and 7 ps
     - 273.1 to 278.1 ps
     - +2.4 / +0.06 ps
     - insertion 536.9, spread 59.9 ps
     - 6,988
     - 0
   * - the same with the new power grid (commit fda8600, closing run)
     - 275.4 to 278.0 ps
     - -5.7 / +3.0 ps (``out_ready``)
     - insertion 530.1, spread 59.1 ps; setup -20.3, hold -3.0 ps
     - 6,855
     - 0

Flat timing still failed in the fourth run, on setup (-21.0 ps) and hold (-2.4 ps), at
``out_ready`` into the stage buffer's ``available`` registers, at ``cfg_valid`` into the
configuration registers and at a ``cfg_rsp_data`` output. The flat check counts the ports
from the mean clock arrival over every register of the chip, about 40 ps later than the
mean over the top's own registers, from which sign-off counts them.

The out_ready window
--------------------

The slice's view asks about 287 ps of setup and 70 ps of hold at ``out_ready``, which leaves
each port a window of 11 to 16 ps between the two at sign-off, on the fourth run's clock. A
pad of any of the kit's buffers or delay cells costs about 2 ps of setup at the slow corner
for each 1 ps of hold at the fast corner. With the new power grid the tree moved a few
picoseconds, and the combined build reads ``s3_out_ready`` 5.7 ps short of setup with two
pads, while one pad leaves it short of hold: no whole number of pads fits. A partial run of
sign-off's timing checks on that database read::

   fail setup/func/SS: -0.005695 ns (at least 0), s3_out_ready to u_slice3/out_ready;
        8 of 10024 endpoints miss, by 0.03556 ns in all
   figures: period_ns=1 setup_slack_ns=-0.005695 hold_slack_ns=0.00299

Three attempts have now missed this window: the pads by rule of the second full sign-off,
which passed by 4.7 and 1.5 ps and moved with every tree, the margins fitted to sign-off in
the fourth run, which passed by 2.4 and 0.06 ps, and the same margins on the new grid. The
cause is the slice's ``out_ready`` path, which drives the load enable of its egress registers
through the stage buffer's flow control, so its setup at the pin takes most of the cycle that
the port budget leaves. A wider window needs the slice to take ``out_ready`` into a register
first, or a shallower enable tree, which changes the slice's RTL and its timing views; it is
left open.

Closing run
-----------

The top's full sign-off of commit fda8600 (``signoff run signoff/are_top.toml -j 10
--record``, 57 minutes) gave::

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.005695 ns (at least 0), s3_out_ready to u_slice3/out_ready
   PASS  ir           2 of 2 items passed      (1.77% VDD, 1.65% VSS)
   PASS  clocks       16 of 16 items passed    (skew 26.7 ps, port skew 16.0 ps)
   PASS  mutants      2 of 2 items passed      (29 of 30, 18 of 20)
   FAIL  drc          3 of 4 items passed
         fail pending/rule/M4.S.2: nothing fails under the pending row are_top:drc:rule/M4.S.2: remove the row
   SIGNOFF FAIL are_top (not signed off): 27 passed; failed: drc; open: slack

The DRC draw (490 of 2,450 windows) found no marker beyond the stock rules; it failed on the
pending row that the slice's pin-edge fix had made stale, and the row was removed afterwards
without a new DRC run. The own checks on both levels' sign-off folders (``make checks``)::

   scan_flush_slice: PASS 8 chains flushed, 805 to 806 cells
   scan_flush_chip: PASS 67 chains flushed, 3 to 1329 cells
   reset_x_top: PASS no control output X from cycle 5 to 1032, reset released at 32
   reset_x_slice: PASS no control output X from cycle 2 to 616, reset released at 16
   flat_timing: FAIL setup -20.3 ps slow, 172.7 ps fast, hold 33.6 ps slow, -3.0 ps fast, clk insertion 530.1 ps, spread 59.1 ps
   slvt_share: PASS are_slice 1.8%, are_top 1.5%, chip 1.8% (limit 35%)
   ir_sum: PASS VDD 2.28%, VSS 2.13% (limit 3%)
   cell_classes_slice: PASS 35192 cells: 6444 registers, 296 clock, 16 gates, 2444 hold, 1125 port, 24867 logic, 3299 taps, 54945 fill
   cell_classes_top: PASS 23363 cells: 2660 registers, 388 clock, 112 gates, 6855 hold, 8691 port, 4657 logic, 10997 taps, 112318 fill

(``ir_sum`` was run again once the top's report was written; the first ``make checks`` ran
before it and failed for want of it.) The flat check's worst paths, from a copy of its
script that also printed them: ``s<k>_out_ready`` into ``u_stage_buffer.available[5]`` of
every slice (-17.9 to -20.3 ps), a NACK FIFO's ``read_pointer[1]`` (-4.7 ps) and
``u_cfg.state[1]`` (-3.9 ps) at the slow corner, and ``cfg_rsp_data`` outputs (-3.0 ps) at
the fast corner. A clean clone of commit fda8600 rebuilt the final DEF and GDS of both
levels byte for byte.
