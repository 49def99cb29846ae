Slice, clock tree, first route and first sign-off
=================================================

We took the placed slice through the new stages (``make finish-slice gds-slice``, 8 threads):
the clock tree with the memory branch and repair at the slow and fast corners, global and
detailed routing on M2 to M6, a timing ECO on the extracted routes, fill, the final database and
the GDS. From placement to GDS the flow takes about three and a half minutes: the clock tree 2.0,
routing 0.5 to 1.0 (detailed routing 10 to 20 s), the ECO 0.3, finishing 0.2 and the GDS merge
0.2 to 0.7.

Clock tree
----------

The figures of this section are those of the signed-off build (RTL of 678cc89, grid of
``are_slice_grid_ir``). Earlier builds had the same structure and 1,393 to 1,620 hold buffers.

The tree builder reached the 6,445 flops with 306 buffers at 216 to 232 ps (slow corner,
placement estimate, skew 16 ps within the 40 ps bound). The 13 memory clock pins were taken off
before the tree and hung afterwards on buffers of their own, each on the tree net that brings it
closest to 45 ps ahead of the mean register arrival (234 ps). They arrive 28 to 58 ps early,
eleven within 10 ps of the aim. A first try, which hung all of them at the root about 130 ps
early, took 1,539 hold buffers, against 1,439 with the 45 ps branch on the same placement.

``scan_en`` reaches all 6,461 SE pins (the flops and the clock gates' test enables) through 381
buffers and inverters, with a largest fanout of 45.

The cell count after the clock tree (stage log of ``8_cts``) is:

.. list-table::
   :header-rows: 1

   * - class
     - cells
   * - registers
     - 6,445
   * - clock gates
     - 16
   * - clock buffers (tree and memory branch)
     - 319
   * - hold buffers
     - 1,620
   * - port buffers
     - 1,136
   * - logic
     - 24,774
   * - taps
     - 3,299
   * - memories
     - 13

Of the 1,620 hold buffers, 1,305 sit between input ports and their pin flops, most of them on
the ingress data (``in_data`` to ``u_parser.beat_data``), about two a bit. Those registers are
clocked some 25 ps after the mean arrival from which the port budget counts, and the port buffer
is their whole data path. Another 176 serve scan inputs, 80 the memory inputs and 59 other
logic. At the memories the plan had feared about five an input (8,400 in all), so the early
branch paid most of their 55 ps of hold. Without taps the slice holds 34,323 cells after the
tree and 34,786 when routed, against the sign-off size of 48,000.

First route
-----------

The first detailed route ended with six M4 spacing markers that no iteration removed:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_06574_ inst:u_slot_banks.g_bank\[1\].u_sram.u_macro
       bbox = (70.8950, 49.6800) - (70.9190, 49.7280) on Layer M4
   [WARNING DRT-9934] 6 pins can be entered only through a routing blockage or too near one

The slot banks were stacked without a gap. Each bank's lowest pin lies 48 nm above its edge, and
the M4 obstruction of the bank below is wide metal, which needs 72 nm. The router also warned
that the rank table abutted the west column. The floorplan now stands the banks of a column
2.16 um apart and the rank table one halo west of them. Detailed routing then ended clean.

First sign-off
--------------

The first full run (20 minutes, 5 GB at most in one process) failed in three places.

* All timing checks stopped on ``SS.spef line 36344, syntax error``: the memory branch nets had
  taken the memories' instance names, backslashes included. They are now named from letters,
  digits and underscores only.
* The bench failed on every final-netlist run with ``scan_out 11101111 with scan_en low``, which
  also stopped power and IR. The RTL ties ``scan_out`` low, but after the stitch each port carries
  its chain's last flop. The bench now leaves the scan outputs alone in functional mode.
* DRC found 120 markers of ``M4.S.2`` (40 nm between M4 line ends) at the east slot column, for
  example at (90.94, 54.78). The GDS had drawn the memories from their LEFs, supply bars
  included, and our wires ended on the signal pins 24 nm from those bars. The memories are now
  empty cells, as in the stock flow, and sign-off draws their signal pins itself. DRC passed on
  the next run.

After these fixes the timing, DRC, LVS and routing checks passed and the run failed on the
static IR drop alone (1.31% on VDD, 1.22% on VSS, against 1%), which is the subject of
``are_slice_grid_ir``.

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off
     - after the fixes
   * - setup WNS, slow corner
     - not timed
     - +44.5 ps
   * - hold WNS, fast corner
     - not timed
     - +7.9 ps
   * - clock arrival (mean, slow), skew
     -
     - 206 ps, 24 ps
   * - DRC markers beyond stock blocks
     - 120
     - 0
   * - router violations
     - 0
     - 0
   * - power (sign-off workload)
     - not run
     - 79.8 mW
   * - IR drop VDD / VSS
     - not run
     - 1.31% / 1.22%

Not checked here: the views, which were written from this database but not read by the top, and
the DRC deck on the 231 windows that it did not sample (it runs on 58 of 289).
