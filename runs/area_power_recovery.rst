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

The scan enable tree's top buffers drove level-2 buffers spread over a
third of the die each. Sign-off's functional mode holds ``scan_en`` at 0,
so the flow's repair had left these nets alone. A stronger buffer made it
worse (3.50 ns with sg13g2_buf_16), because the wire, not the driver, set
the slew. The tree's levels from 2 up now take 4 loads instead of 8,
which gives shorter nets and one more level, and the electrical check
passes 19 of 19 items.

The new tree moved the placement, and global routing then left one track
over in a single gcell by ``u_ring1``, first in the west column and, with
the column widened to 90 um, at the ring's north-east corner. A wider
share of Metal4 did not clear it, and a 20 um macro halo closed channel A
(744 tracks over). The route stage now leaves up to two tracks of
overflow, one in any gcell, to the detailed router, which closed the one
track with no violation.

The final layout (commit 906c78e) then passed every sign-off check run on
it (``checks_step6``, ``late_step6``) but for these:

* ``sky130-timing``: the sky130 reference missed 9.708 ns by 0.040 ns by
  its synthesis estimate, on the solver's reciprocal product, whose two
  partial products are now summed ahead of its register. Synthesis at max
  effort meets it with 0.006 ns to spare; summing after the register, as
  in 1.0.1, gave +0.020 ns but would have changed the IHP layout.
* Four planted faults no longer failed their checks as written: the
  ``beam_valid`` pin is on Metal3 now, not Metal5; the output flop of
  ``beam_gate_swapped`` is a plain flop behind its bank's gate, driven by a
  three-input NAND; and at ``snap_data[43]`` the model reads 0.031 ns of
  hold pessimism, which hides the planted 0.020 ns of optimism. That port
  sits below the check's known limit, so the fault moved to
  ``snap_data[69]`` (0.009 ns of pessimism), where the check fails with
  0.011 ns of optimism.

.. list-table:: Final layout (``checks_step6``)
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area
     - 1,535,677 um2 (goal 1,450,000, open)
   * - Power, typical corner, workload
     - 35.98 mW: sequential 15.83, clock tree 6.21, combinational 11.78,
       macros 2.16
   * - Energy of the workload run
     - 249.5 uJ over 6.936 ms (1.0.1: 375.5 uJ)
   * - Setup at slow, hold at fast
     - +0.471 ns, +0.036 ns
   * - Utilization, die
     - 53.3%, 3212.64 x 1621.62 um (width over height 1.981)
   * - IR drop
     - 0.389% VDD, 0.631% VSS
