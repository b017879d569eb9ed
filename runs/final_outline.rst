Final outline
=============

The routed layout of ``signoff_full`` was at 55.3% utilization against the
specification's 53%. The floorplan had sized the core from the synthesized
cell area, each flop counted as its scan twin (1,572,932 um2), while the
routed layout held 1,692,871 um2 of cells. Scan stitching, the clock trees,
timing repair and hold buffers had added 7.6%.

Change
------

``flow/floorplan.tcl`` now sizes the core for 53% with the cell area grown
by that 7.6% (``cell_area_growth`` in ``flow/settings.tcl``), at the same
2:1 outline. Placement targets a density of 0.60 in place of 0.62, so that
the logic spreads into the added room, and places for routability as well
as timing.

The first run on the larger core stopped after global routing with one
gcell edge one track over its adjusted capacity, in a cluster of
``u_cov`` gates at (1490, 540) um where a TopMetal1 strap's via stacks
take Metal3 tracks. Two later runs seemed to stop at the same edge, but
their router logs ended with no congestion. ``flow/route.tcl`` judged
overflow by the congestion report file, which the router writes only when
something overflows, and found the first run's file. The script now deletes
the report before it routes. The same database, routed again from the
clock tree stage, cleared its last track after six rounds.

Layout runs repeat exactly only at a fixed thread count, so the layout
stages and views now run at 8 threads whatever ``THREADS`` is.

Result
------

Layout of commit dfdfb24 (RTL of f045131), ``make gds views``, then
``make check-floorplan`` and ``make scan-shift`` on the routed design.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_full`` layout
     - Larger core, density 0.62
     - This run
   * - Core
     - 3226.56 x 1614.06 um
     - 3294.24 x 1648.08 um
     - 3294.24 x 1648.08 um
   * - Die
     - 3246.72 x 1636.74 um
     - 3314.40 x 1670.76 um
     - 3314.40 x 1670.76 um
   * - Utilization, routed, fill aside
     - 55.3%
     - not routed
     - 52.8%
   * - First global routes' overflow
     - not recorded
     - 7,563 tracks
     - 4,635 tracks
   * - Global route, end
     - overflow 0, tightest 106%
     - 1 track over, tightest 107%
     - overflow 0, tightest 96%
   * - Setup WNS, slow, func (flow's extraction)
     - +0.955 ns
     - not routed
     - +0.874 ns
   * - Hold WNS, fast (flow's extraction)
     - +0.077 ns
     - not routed
     - +0.065 ns
   * - Router violations, antenna violations
     - 0, 0
     - not routed
     - 0, 0
   * - Scan shift through 8 chains
     - pass
     - not routed
     - pass

The proposed die outline for the sign-off limits is 3314.40 x 1670.76 um
(core 3294.24 x 1648.08 um), long side west to east.
