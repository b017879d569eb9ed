Area trials for release 1.3
===========================

The second area saving of release 1.3 was chosen among flow settings by
laying out the release 1.2 netlist again with one change at a time. Each
trial ran the layout stages of commit 9f89071 in a copy of the repository,
from the synthesized netlist of the 1.2 closure build, at 4 threads. The
copy without a change gave the final DEF e6d18eaa again, the same as the
closure build, so each trial differs from 1.2 by its change alone. The cell
area is that of ``make area-table`` on each final database, and the slack
that of the flow's final report (worst of both modes, flow extraction).

.. list-table::
   :header-rows: 1
   :widths: 6 46 14 10 12 12

   * - Trial
     - Flow change
     - Cell area (um2)
     - Against 1.2 (um2)
     - Setup WNS at slow (ns)
     - Hold WNS at fast (ns)
   * - 0
     - none
     - 1,602,431
     - 0
     - +1.105
     - +0.046
   * - 1
     - Global placement keeps none of its repairs
       (``-keep_resize_below_overflow 0``)
     - 1,610,841
     - +8,410
     - +1.127
     - +0.034
   * - 2
     - Global placement keeps only its second repair (0.2)
     - 1,605,788
     - +3,357
     - +0.999
     - +0.049
   * - 3
     - The buffers of global placement's repair removed before the
       placement stage repairs the placed design
     - 1,598,900
     - -3,531
     - +0.980
     - +0.069
   * - 4
     - Power recovery after the tree stage's setup repair
       (``repair_timing -recover_power 100``, setup margin 0.1 ns)
     - 1,595,660
     - -6,771
     - +0.485
     - +0.039
   * - 5
     - 4, with hold margins of 0.05 ns at the tree and route stages
     - 1,595,424
     - -7,007
     - +0.478
     - +0.069
   * - 6
     - 4, and power recovery after the route stage's setup repair with no
       margin
     - 1,592,114
     - -10,317
     - +0.133
     - +0.054
   * - 7
     - 4, and power recovery after the route stage's setup repair keeping
       0.4 ns
     - 1,592,965
     - -9,466
     - +0.444
     - +0.045
   * - 8
     - 3 and 7
     - 1,591,837
     - -10,594
     - +0.434
     - +0.049

Timing-driven global placement removes the buffers that synthesis put in
before it buffers the placed design itself. Keeping fewer of its repairs
(trials 1 and 2) therefore left synthesis's buffers in place and made the
area larger. The cells that the flow added for repair fell from 95,587 to
69,300 um2 in trial 1, while the logic with synthesis's buffers grew by
35,700 um2. Lower hold margins (trial 5) saved nothing, because the route
and ECO stages put the hold buffers back on the routed paths.

Power recovery sized cells down on paths with slack to spare. Trial 7 is
the recommended setting (``doc/plan.rst``, Area recovery, second round).
It gave up setup slack from +1.105 to +0.444 ns for 9,466 um2, routed with
no router violation, and its ECO stage found no slew, capacitance, fanout,
setup or hold miss to repair. Trial 6 saved 851 um2 more but left only
+0.133 ns, of which sign-off would take about 0.116 ns, as it read the 1.2
layout that much worse than the flow. Trial 8 saved 1,128 um2 more than trial 7 with a
third change that rebuilt most of the placement's buffering.

No trial was signed off, and the power of none was measured. The trial
settings are not in the flow yet, and the plan takes trial 7's for the
layout of 1.3.
