Area and power recovery
=======================

Release 1.1 was reached in steps, each laid out from synthesis to the
routed layout and measured by the sign-off power check alone (``signoff
run --only power``, typical corner, the whole ``test=workload,seed=1``
run in the functional mode). ``make area-power`` and ``make clock-plan``
read each check's cell table and activity. The area is that of every
standard cell of the routed netlist without fill and taps, as
``make area-power`` sums it, which for release 1.0.1 is 1,471 um2 above
the sign-off figure of 1,720,130 um2 (the antenna and tie cells).

.. list-table:: Layouts between 1.0.1 and 1.1
   :header-rows: 1
   :widths: 30 12 12 10 12 24

   * - Layout
     - Cell area (um2)
     - Power (mW)
     - Clocked sinks a cycle
     - Clock tree (mW)
     - Power check folder
   * - Release 1.0.1 (22f95d1)
     - 1,721,601
     - 54.15
     - 5,522
     - 11.23
     - ``power_base``
   * - Correlator rings, gated wrapper read registers, outline for 53%
       (cb52491 with the floorplan of a5a130d)
     - 1,749,614
     - 44.65
     - 3,812
     - 8.52
     - ``power_step1b``
   * - Beam unit and solver changes, detector area (85aa014)
     - 1,608,149
     - 41.84
     - 3,074
     - 8.19
     - ``power_step2``
   * - Gates in the other units, three-multiply covariance products,
       synthesis at high effort (2e1ef4a and its tools commit)
     - 1,568,719
     - 36.26
     - 2,050
     - 6.58
     - ``power_step3``
   * - Hold repaired to 0.1 ns on the global routes (f3db1fc)
     - 1,536,539
     - 36.14
     - 2,050
     - 6.58
     - ``checks_step4``

The first step traded area for power: the correlator's rings cost 33,000
um2 of read multiplexers at synthesis for 7.8 mW. The beam combiner's
halved multipliers and the gates of the beam unit and the solver then
gave most of the area, and the gates of the remaining units most of the
rest of the power. The last step removed hold buffers that a margin meant
for the SRAM data inputs had put on every endpoint, mostly on scan paths:
the route stage inserted 4,128 of them at 0.17 ns and none was needed at
0.1 ns, since the routed layout holds +0.073 ns at fast and the ECO stage
repaired nothing.

Layout findings on the way
--------------------------

The outline was no longer frozen, so the floorplan sized the core for the
cells at 53% again, and global routing overflowed at channel A's west
mouth (27 of 22 horizontal tracks in one gcell). Channel A was widened to
120 um.

With the read registers gated, the tree stage's SRAM clock check failed:

.. code-block:: text

   u_ring0        slow       2.356      2.145   -0.211   0.000 to 4.500  FAIL
   u_ring1        slow       2.358      2.109   -0.249   0.000 to 4.500  FAIL

The stage had chosen the clock net by its driver's arrival, but the ring
macros' clock pins lie far from the nets above their leaves. It now tries
each net up to five levels above the leaf and measures the lead at the
macro pin, with its wire.

Fencing both the detector and the beam unit kept each in one piece, but
the beam unit's cells crowded the edges of its area and global routing
overflowed by the factor macro's south-east corner (121% of the tracks).
With the detector alone fenced, under the reference macro, the beam unit
formed one piece too. The beam pins were kept 100 um below the factor
macro's read strip and the east column widened to 100 um, which cleared
the last overflow. On the way the scan swap was found to drop every flop
from its placement region, so the wrappers' read registers had never
stayed in their strips; the swap now keeps the region.

The sign-off checks of the last layout other than DRC, LVS and the faults
(``signoff run --only ... --out build/signoff/checks_step4``) failed one
item:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 297 s
           fail slew/func/slow_1p08V_125C: 9 pins over; worst scan_enable_2_3/A 3.06 ns (at most 2.507), scan_enable_2_10/A 3.052 ns (at most 2.507)

The scan enable tree's top buffer, an sg13g2_buf_8, drove level-2
buffers spread over the die. The tree's levels from 3 up now use
sg13g2_buf_16.
