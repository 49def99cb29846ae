Ports into registers and one clock reference for the port budgets
=================================================================

Release 1.0 left the top's sign-off 5.7 ps short of setup on its eight ``out_ready`` ports,
and the project's flat timing check 20.3 ps short of setup and 3.0 ps short of hold on port
paths. This record follows the work from commit a76379e to the release commit of 1.1: the
RTL of three ports, the top's clock, the surviving mutants and more DRC draws. Each level
was built from synthesis with ``make gds-slice views-slice gds-top`` (8 threads). The slice
was signed off on the working tree (``signoff run signoff/are_slice.toml -j 6 --record``),
and both levels again in a clean clone of the release commit (run ``release_1_1``), which
rebuilt the same layouts byte for byte; the own checks ran on both.

Causes
------

``out_ready`` was the one slice input without a pin register. It made the load enable of the
egress and skid registers (about 600 flops), the staging counters, the landing and the
verdict queue's pop in the same cycle, 1,091 endpoints in all. The slice's view therefore
asked for about 287 ps of setup and 70 ps of hold at the pin at its usual slew, which left
the top a window of a few picoseconds that every change of the tree moved.

The same reading of every input port of both levels found two more control inputs that load
a bus in the cycle they arrive. ``nack_ready`` loaded the NACK port register (49 bits) and,
through the pop, the eight FIFOs' read pointers and credits, 85 flops. ``cfg_valid`` loaded
the opcode and job registers (51 bits) and the configuration state machine, 57 flops. The
flat check failed on both.

The port budgets count from the mean clock arrival at the registers. Sign-off counts the top's
ports from the mean over the top's own registers, the flat check from the mean over every
register of the chip, which the slices' 51,656 registers decide. On the closing layout the
flat check read the top's registers 15.4 ps before the chip's mean at the slow corner and
25.0 ps before it at the fast one (15.3 and 24.9 ps without the derates). They hung from a
trunk stop by the west strip's corner behind chains of three or four LVT delay buffers, whose
delay shrinks with the corner far more than the trunk's wires that reach the slices.

Fixes
-----

- The slice's egress is a queue of three entries driven to the port through a 3:1 mux on a
  registered one-hot select (a copy for each quarter of the bus). Reads from staging are
  issued only when the registered fill level and the read in flight leave an entry free, so
  ``out_ready`` moves only the select, the fill level and ``out_valid``: 15 flops through six
  cells (commit 4dda3eb).
- The top's NACK port is a two-entry queue behind the round robin, with the port driven
  through a mux on a registered select, and the configuration command goes into pin
  registers that load every cycle with a registered valid. ``nack_ready`` reaches four flops
  and ``cfg_valid`` two. The NACK FIFOs' pointers take the merge's reset, which leaves the
  same register stage on the same edge as the slice's, because the wire from the slice's
  reset register by the slice missed setup by 129 ps at placement (commit b7ec7cc).
- The west strip's registers hang from the node above the two western columns, on a buffer
  of their own with a repeater just past the channel's mouth, and an unloaded buffer of the
  same kind loads the eastern node alike. A buffer between each column's two slices drives
  their clock pins. The balance aims every tap at the slices' pin arrival plus the mean of
  the slice's registers behind the pin, from the slice's layout at each corner, and sizes each
  tap for the last few picoseconds (commits ce780a4 and 4e06c7e).
- Three runs of the layout showed what else the new RTL needed: a second setup repair at
  placement that may take SLVT cells (the NACK merge's round robin into its queue missed by
  15 ps there), and the west pins on every twelfth M4 track with the fences 16.2 um from the
  channel, after the detailed router left 1,412 and then 116 violations where the
  configuration and NACK ports meet the new queue and pin registers (commit 4e06c7e).
- The input paths of the top keep 25 ps of hold slack in the ECO stage, delay cells at their
  registers where they have less, so that the flat reading of the port budgets is met too. The
  flat check had failed hold by 9.3 ps on configuration inputs that sign-off passed by 9.0 ps,
  because it read the top's registers 19.2 ps after the chip's mean at the fast corner; 2,793
  cells, most of them on the ingress buses (commit 427b23b).

Results
-------

The figures are from sign-off and the own checks on the layouts of commit 427b23b (slice of
commit 9ea1137, unchanged since), and from the flow where the row says so.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - endpoints reached from the slice's ``out_ready`` (placement)
     - 1,091
     - 15
   * - setup and hold the slice's view asks at ``out_ready``, at the lowest slew of its tables
     - 267.9 ps, 65.2 ps
     - 149.4 ps, 77.2 ps
   * - the same, worst over its tables
     - 343.9 ps, 76.9 ps
     - 196.3 ps, 90.5 ps
   * - top sign-off at ``s<k>_out_ready``, setup (SS) and hold (FF)
     - -5.7 ps, +3.0 ps
     - +81.9 ps, +30.9 ps
   * - endpoints reached from ``nack_ready`` and ``cfg_valid`` (placement)
     - 85 and 57
     - 4 and 2
   * - top sign-off, worst setup (SS) and hold (FF)
     - -5.7 ps, +3.0 ps
     - +24.1 ps (``cfg_rsp_ready``), +8.2 ps (a NACK FIFO's scan input)
   * - the flow's final report for the top, setup and hold
     - 
     - +20.4 ps, +8.7 ps
   * - flat timing, setup (SS) and hold (FF)
     - -20.3 ps, -3.0 ps
     - +34.8 ps, +1.0 ps
   * - top less chip mean clock arrival, SS and FF, with derate
     - -15.4 ps, -25.0 ps
     - +12.5 ps, +19.2 ps
   * - the same without derate
     - -15.3 ps, -24.9 ps
     - +12.5 ps, +19.2 ps
   * - mean arrival at the top's registers, at the slices', SS (flat, with derate)
     - 461.2 ps, 477.4 ps
     - 518.3 ps, 505.2 ps
   * - mean arrival at the top's registers, at the slices', FF (flat, with derate)
     - 320.5 ps, 346.8 ps
     - 383.5 ps, 363.3 ps
   * - clock insertion and spread through the hierarchy (flat)
     - 530.1 ps, 59.1 ps
     - 576.0 ps, 88.3 ps
   * - slice clock pins (the flow's extraction, SS)
     - 275.4 to 278.0 ps
     - 297.2 to 299.2 ps
   * - hold buffers, slice and top (``cell_classes``)
     - 2,444 and 6,855
     - 2,512 and 4,127
   * - cells after the clock tree, slice and top (``cell_classes``)
     - 35,192 and 23,363
     - 37,003 and 20,204
   * - slice sign-off setup (SS) and hold (FF)
     - +32.7 ps, +7.8 ps
     - +34.9 ps, +10.2 ps

The flow's final report and sign-off differ by 3.7 ps of setup at the slow corner, sign-off
reading more, and by 0.5 ps of hold at the fast corner, sign-off reading less. The top's
setup margin of 24.1 ps and hold margin of 8.2 ps cover both.

The top's registers now come after the chip's mean, not before it, and by less. They are
12.5 ps late at the slow corner and 19.2 ps at the fast one, where the issue was a few
picoseconds at both. Three layouts tried to close it: the west strip's taps hung from the
node above the western columns with one repeater and sized taps (+1.2 and -0.7 ps after
routing on the old slice, +10.4 and +15.6 ps on the new one), a column stage for the slices
(+5.0 and +10.7 ps at the clock tree, the same +10.4 and +15.6 ps once routed), and a
repeater for each tap (+18.4 and +27.2 ps, the job table's tree under the mouth tap 60 ps
late, taken back). The taps stand some 170 um of wire and a repeater away from that node,
the job table's tree in the channel's mouth is the slowest of the four, and the delay chains
can only add delay, so the last layout has none in front of its three west taps. The flat
check's insertion (576.0 ps) and spread (88.3 ps) meet their 595 and 100 ps with less room
than before, because the slices' clock pins now come 21 ps later.

Survivors of the mutant draws
-----------------------------

Every survivor of the draws of release 1.0 but one has a run that catches it or a proof.

.. list-table::
   :header-rows: 1

   * - level and survivor
     - what it changes
     - answered by
   * - slice 3 (4 in the new draw), the scrubber's held check on the wrong row
     - a due slot counts as held while headers arrive on the slot 16 rows away
     - none: ``crowded_timeout`` catches a copy of the RTL with the row's bit inverted by hand, but not the draw's mutant, which still survives the release's sign-off
   * - slice 11, bit 3 of the NACK queue's count stuck at 0 in ``not_empty``
     - nothing reachable: the queue never holds more than six entries
     - proof, ``make formal`` (task ``original_nack_6``)
   * - slice 21, ``stage1_valid`` not reset
     - a NACK from before a one-edge reset comes out after it
     - ``short_reset``
   * - slice 29, job floor kept through a job write
     - old-epoch contributions above the old floor are accepted after a rewrite
     - ``rewrite_floor``
   * - slice 93 and 108, the rollback budget's restart
     - the budget is never spent
     - ``budget`` (jobs 3 and 12)
   * - slice 97, NACK records not back to back
     - ``in_ready`` falls while credits return at once
     - ``budget``
   * - slice 102, the merge's epoch frozen during a contribution
     - a rank is written in the old epoch after the walk rebased it
     - ``held_duplicate_rebase``
   * - top 17, the arrival in flight out of both room counts
     - ``in_ready`` falls one contribution later, which *Interface* allows
     - proof, ``make formal``: neither queue is pushed while full, with and without it
   * - top 91, the merge's ``active`` never falls
     - the slot of a slice's last contribution never times out
     - ``quiet_timeout``
   * - top 106, the rank initialization's reset value
     - contributions during the first job write after reset are accepted
     - ``first_write``

Each run but ``crowded_timeout`` was shown to fail on the draw's mutated build and to pass without the mutant. ``crowded_timeout`` passes on the draw's build with mutant 4 as well (timeout NACKs 50 and 132 cycles after the slot was due), so the hand-made copy it was checked against differs from the draw's change in a way not found yet. The
test for mutant 102 found a function miss first: ``late_duplicate``, which failed on the RTL
before commit 9ea1137 (a rank written back unrebased after a rollback in its compare cycle).
The slice's sign-off on commit 9ea1137's RTL drew new numbers for some sites and caught 28
of 30 and 18 of 20 (survivors 4, 11, 102 and 108); the runs for 4, 102 and 108 were added
after it. ``make formal`` proves its eight tasks in about six minutes, two of them failing
as they must.

DRC draws
---------

Each draw checks a fifth of the windows of its level.

.. list-table::
   :header-rows: 1

   * - level and draw
     - windows
     - result
   * - slice, default
     - 58 of 289
     - passed, no marker beyond a stock block's (24,318 markers in 11 stock rules), slice sign-off
   * - slice, seeds 1 to 4
     - 58 of 289 each
     - passed on all four (22,868 to 24,444 markers in 10 or 11 stock rules), ``--only drc --seed N``, one core each, about an hour each
   * - top, default
     - 490 of 2,450
     - passed, no marker beyond a stock block's (769,423 markers in 13 stock rules), top sign-off of run ``release_1_1``
   * - top, seeds 1 and 2
     - 490 of 2,450 each
     - seed 1 stopped after 114 windows, about 80 minutes in with the clean clone running beside it, not judged; seed 2 not run

What failed or went unchecked
-----------------------------

- The two means of clock arrival still differ by 12.5 and 19.2 ps (above).
- The slice's mutant 4 survives, and ``crowded_timeout`` does not catch it on the draw's build.
- ``egress_hold`` misses three of the six faulty egress copies that the other runs catch, and
  the runs for mutants 4 and 102 depend on the scrubber's and the walk's present timing: a
  change there may leave them passing without catching their mutant.
- A header whose epoch is older at its compare, with a PSN between the old and the new floor,
  still gets drop-stale when a rollback lands in its compare cycle, where the rules would treat
  it as current. This was found by reading the merge and has no test.
- The proof of ``make formal`` holds the job table's sixteen entries equal, so it covers any
  entry values but not entries that differ from each other.
