Slice, static IR drop and the M6 strap pitch
============================================

Once timing, DRC and LVS passed, the full sign-off run failed on the static drop alone:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1086 s
           fail drop/VDD: 1.308 % (at most 1), 9.16 mV at _31462_ (124.767, 128.79)
           fail drop/VSS: 1.2193 % (at most 1), 8.53 mV at _31374_ (124.956, 124.74)

The slice draws 80 mW in the sign-off workload, 62 mW of it in the memories, whose figure is an
estimate from their typical Liberty and the specification's powers. The supply enters at the M6
straps, which are the slice's pins and count as ideal sources along their whole length. The
largest branch currents in ``ir/VDD.current.csv`` were M5-M6 vias over the slot columns at
1.4 to 1.5 mA each. An M5 strap meets an M6 strap with two cuts, and sign-off takes 11.8 ohm a
cut, so one such crossing alone drops about 8 mV. The grid's derivation had counted the metal
and put the slice at 0.3%, but the vias dominate.

We halved the M6 pitch from 10.8 to 5.4 um for each net. That doubles the M5-M6 crossings and
halves the M5 runs to the next strap, at the cost of a second pair of 0.288 um straps in every
10.8 um of M6. The whole flow ran again from the floorplan, and the drop fell to 0.94% (VDD) and
0.96% (VSS). The worst cells now stand in a strip west of the upper east staging memory, around
(125, 125 to 135), where the payload registers toggle every cycle and the rows end 0.36 um short
of the next M5 strap, which runs in the memory's halo. That strip reads 6.4 to 6.8 mV, against
3.8 mV or less everywhere else.

.. list-table::
   :header-rows: 1

   * - figure
     - M6 straps 10.8 um apart
     - M6 straps 5.4 um apart
   * - IR drop VDD
     - 1.31% (9.16 mV)
     - 0.94% (6.61 mV)
   * - IR drop VSS
     - 1.22% (8.53 mV)
     - 0.96% (6.75 mV)
   * - largest M5-M6 via current
     - 1.48 mA
     - 0.82 mA
   * - setup WNS, slow corner
     - +44.5 ps
     - +33.1 ps
   * - hold WNS, fast corner
     - +7.9 ps
     - +7.6 ps
   * - global route
     - no overflow
     - no overflow

The margin to 1% is small. If a later change tips it over, the strip beside the staging memory
is the place to act: a narrower halo on that side, which lets the rows reach the M5 strap in it,
or M5 straps 2.7 um apart there. The IR figure rests on estimated memory power, and the slice's
1% share of the chip's 3% assumes that the top holds its own 2%.
