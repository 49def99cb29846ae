Slice, static IR drop and the sign-off pass
===========================================

Once timing, DRC and LVS passed, the full sign-off run failed on the static drop alone:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1086 s
           fail drop/VDD: 1.308 % (at most 1), 9.16 mV at _31462_ (124.767, 128.79)
           fail drop/VSS: 1.2193 % (at most 1), 8.53 mV at _31374_ (124.956, 124.74)

The slice draws 80 mW in the sign-off workload, 62 mW of it in the memories, whose figure is an
estimate from their typical Liberty and the specification's powers. The supply enters at the M6
straps, which are the slice's pins and count as ideal sources along their whole length. The
largest branch currents in ``ir/VDD.current.csv`` were M5-M6 vias over the slot columns at 1.4
to 1.5 mA each. An M5 strap meets an M6 strap with two cuts, and sign-off takes 11.8 ohm a cut,
so one such crossing alone drops about 8 mV. The grid's derivation had counted the metal and put
the slice at 0.3%, but the vias dominate.

We first halved the M6 pitch from 10.8 to 5.4 um for each net, which doubles the M5-M6
crossings and halves the M5 runs. The drop fell to 0.94% and 0.96%, and with the retry-timer fix
in the RTL and the timing ECO the next build read 1.07% on VDD again. Every bin of the drop map
then stood at 3.8 mV or less, except a strip west of the upper east staging memory, around
x = 125 um, which read 6.4 to 7.5 mV. The rows there end at the memory's halo, 0.4 um short of
the next M5 strap, so the strap before it fed 7.7 um of rows where the others feed 5.4, and the
payload registers beside the memory toggle every cycle. Moving the M5 straps 4.5 um along (first
pair 4.8 um into the core) puts a pair just inside those rows, and the worst drop moved to the
slot memories at 3.2 mV.

.. list-table::
   :header-rows: 1

   * - figure
     - M6 10.8 um
     - M6 5.4 um
     - M6 5.4 um, RTL fix and ECO
     - M5 straps moved (signed off)
   * - IR drop VDD
     - 1.31% (9.16 mV)
     - 0.94% (6.61 mV)
     - 1.07% (7.46 mV)
     - 0.46% (3.24 mV)
   * - IR drop VSS
     - 1.22% (8.53 mV)
     - 0.96% (6.75 mV)
     - below 1%
     - 0.46% (3.23 mV)
   * - largest M5-M6 via current
     - 1.48 mA
     - 0.82 mA
     -
     - 0.72 mA
   * - setup WNS, slow corner
     - +44.5 ps
     - +33.1 ps
     - +59.9 ps
     - +54.5 ps
   * - hold WNS, fast corner
     - +7.9 ps
     - +7.6 ps
     - +4.3 ps
     - +10.3 ps

The last build passed every check (``SIGNOFF PASS are_slice``, 24 minutes on 8 cores, 5.7 GB at
most in one process). Its figures: 80.0 mW, clock arrival 214 ps (mean, slow corner), clock skew
41 ps, port skew 18 ps, clock slew 32 ps, 34,786 placed cells, 5,185 um2 of cells at 58.5%
utilization, 380 mm of wire, no router or DRC marker beyond the stock blocks' rules. Global
routing left 29 gcell edges one track over the adjusted capacity, all with free tracks, and the
detailed router closed them. The hold margins of the ingress ports swing by 5 to 8 ps between
builds with the register that the SDC takes as the mean arrival, so the ECO keeps 5 ps in hand.
The GDS is now written without timestamps, so that a rebuild of the same database gives the same
file, on which the top's check of the slice's sign-off depends. A second full run on that file
confirmed the pass.

Not checked: the DRC deck on the 231 windows that it did not sample (it ran on 58 of 289), the
memories inside (black boxes, traced to their pins), and the drop of the slice and top together,
which the project's own IR sum gives once the top is routed. The IR figure rests on estimated
memory power.
