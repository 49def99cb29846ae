Slice, first full-size placement
================================

The first synthesis of the real slice RTL set ``SLOTS``. With 1,024 slots the slice came to 32,277 cells (6,677 registers) and with 768 to 29,843 cells (6,421 registers), against an estimate of 24,000. The valid bits and their clear and read logic grow with the slot count, as the plan expected, but the rest of the slice is also larger than estimated, so no legal slot count reaches 24,000. We took 768, the count nearest the estimate. The RTL default lives in ``are_pkg`` and both levels read it.

The die was then sized from that netlist. The 13 macros cover 9,489 um2 and the cells 4,167 um2, so a 54% start needs a core of 25,290 um2. The 2:1 chip outline with 12 um channels makes the slice 1.5 um wider than tall, which gives 161.84 by 160.38 um. The derivation is in the slice settings.

Placement ran through scan swap, global placement, a stitch of eight chains by location and detailed placement in about 40 s on 8 threads. The worst path at the slow corner (ideal clock) runs from a slot bank's read data through the scrubber's ten-bit age subtractor, a ripple of full adders, into ``u_scrubber.scrub_age``:

.. code-block:: text

   0.0 ^ u_slot_banks.g_bank[7].u_sram.u_macro/clk (fakeram7_128x64)
 239.8 v u_slot_banks.g_bank[7].u_sram.u_macro/rd_out[0]
 860.8 ^ u_scrubber.scrub_age[7][9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  53.8   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - SLOTS 1,024 (synthesis only)
     - SLOTS 768, placed
   * - cells
     - 32,277
     - 28,707 synthesized, 32,273 placed
   * - registers
     - 6,677
     - 6,445
   * - utilization
     -
     - 54.0% start, 57.5% placed
   * - WNS / TNS at SS (ideal clock)
     -
     - +53.8 ps / 0
   * - hold WNS (ideal clock)
     -
     - +4.6 ps
   * - SLVT share
     -
     - 5.9%

The placed, scan-stitched netlist was proved equal to the RTL with ``scan_en`` held low and the scan outputs removed. Sign-off's early checks (lock, sdc, constrained, exceptions, taps) pass on the placed DEF. Not run at this stage: the clock tree, routing, parasitics and every check that needs them. The planned size of 24,000 cells a slice is corrected to about 29,000 in the specification, and the locked sign-off size of 48,000 still holds with room for the clock tree and hold buffers.
