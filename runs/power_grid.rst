Power grid
==========

The grid of the RTL freeze joined the Metal1 rails to TopMetal1 straps at a stock pitch of 75.6 um,
so a via stack from Metal1 to TopMetal1 stood on every rail every 37.8 um, 14,521 stacks in all. The
one gcell edge that overflowed in ``final_outline`` lay beside such a column in ``u_cov``. Metal5 had
straps only over the macros, although the plan spoke of Metal5 straps.

Metal5 runs horizontally in this kit, parallel to the rails, so it cannot feed them, and the grid
generator stops with unrepairable channels when Metal5 straps are put between the rails and
TopMetal1. The stacks therefore stay, and the change is their number. ``flow/grid.tcl`` now splits
the core into 9 equal spans of 365.78 um, the fewest within the 380 um that the plan (Power grid)
derives from half of the block's 1% IR share. That leaves 3,510 stacks. The Metal5 straps over the
macros are unchanged. The stage now stops when a supply net is not in one piece: with the rail join
left out of a copy of the script, it stopped on VDD and wrote no database.

Routing on one placement
------------------------

Both grids on the freeze's clock-tree database, then global routing with the flow's settings. The
third column removes the rail stacks altogether (the rails are then not connected) and shows what
the stacks take at most.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pitch 75.6 um (freeze)
     - Pitch 365.78 um
     - No rail stacks
   * - Via stacks from Metal1 to TopMetal1
     - 14,521
     - 3,510
     - 0
   * - Metal2 / Metal3 / Metal4 / Metal5 capacity (tracks)
     - 383,525 / 674,273 / 937,239 / 1,393,911
     - 410,329 / 676,191 / 983,061 / 1,433,872
     - 417,705 / 676,925 / 998,173 / 1,448,460
   * - Overflow of the first routes
     - 4,615 tracks
     - 3,691 tracks
     - 3,423 tracks
   * - Overflow at the end
     - 0
     - 0
     - 0

Tracks taken by the grid
------------------------

Tracks that meet a supply shape anywhere along the window, and the share of the track length that
supply shapes take, counted on the two routed layouts. The ``u_cov`` window is 200 um square around
(1490, 540) um, where ``final_outline`` overflowed.

.. list-table::
   :header-rows: 1

   * - Window
     - Layer
     - Freeze
     - This run
   * - Channel A
     - Metal2 and Metal4, across
     - 110 of 1,635 tracks, 0.2%
     - 21 of 1,635 tracks, 0.0%
   * - Channel A
     - Metal3 and Metal5, along
     - 66 of 262 tracks, 0.7%
     - 66 of 262 tracks, 0.1%
   * - Channel B
     - Metal3 and Metal5, along
     - 39 of 190 tracks, 0.5%
     - 39 of 190 tracks, 0.1%
   * - ``u_cov``
     - Metal2 and Metal4
     - 26 of 417 tracks, 0.2%
     - 6 of 417 tracks, 0.1%
   * - ``u_cov``
     - Metal3 and Metal5
     - 159 of 476 tracks, 0.8%
     - 78 of 476 tracks, 0.2%
   * - Over a ring macro
     - Metal5
     - 142 of 802 tracks, 17.4%
     - 142 of 802 tracks, 16.8 to 17.4%
   * - Over ``u_ref_ram``, ``u_factor_ram``, ``u_cov_ram``
     - Metal5
     - 51 of 283, 84 of 456, 84 of 456
     - unchanged

In the channels the Metal5 tracks that meet the grid are cut only at single stack pads, under the
TopMetal1 straps that cross the channel, and no Metal5 strap runs along a channel.

Result
------

``make gds``, then ``signoff run signoff/beamformer.toml --only grid,ir,power,routing,antenna -j 4``
and ``--only slack -j 4``, and ``make check-floorplan CHECK_DEF=build/flow/9_final.def``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Freeze (``signoff_whole``)
     - This run
   * - Static IR drop, VDD and VSS (sign-off)
     - 0.065%, 0.059%
     - 0.497% (5.97 mV), 0.27% (3.23 mV)
   * - Largest stack current (sign-off, typical)
     - not recorded
     - 0.170 mA
   * - Setup slack, slow (sign-off)
     - +0.817 ns
     - +0.915 ns
   * - Hold slack, fast (sign-off)
     - +0.044 ns
     - +0.048 ns
   * - Setup and hold, slow and fast (flow's extraction)
     - +0.874 ns, +0.065 ns
     - +0.964 ns, +0.068 ns
   * - Overflow of the first routes, at the end
     - 4,635, 0
     - 3,925, 0
   * - Router violations after the first pass, rounds to none
     - 656, 6
     - 591, 4
   * - Wire length, router violations, antenna nets (sign-off)
     - 5.57 m, 0, 0
     - 5.56 m, 0, 0
   * - Power at the workload, typical (sign-off)
     - 54.28 mW
     - 53.83 mW
   * - Grid and floorplan checks
     - pass
     - pass

The drop is worse than the freeze's by design: it was traded for routing room and stays within
the block's 1% share. The estimate of the plan gave 0.46% at the typical corner. The worst VDD point
is at (911, 809) um, on a rail that starts at the halo of ``u_ring2`` and is fed from one side only,
by the strap 196 um to the east. Rail ends at macro halos can thus lie up to a span from their strap,
which the plan's estimate does not cover.

Not checked: DRC and LVS of the new GDS (whole sign-off runs only), the drop at the slow and fast
corners (sign-off measures the typical one), and the electromigration of single segments against the
kit's limits beyond the largest stack current above. The slow and fast powers in the plan come from
the sign-off activity on the freeze layout, read into a session of the open timer with each corner's
libraries and parasitics (``report_power``), not from a sign-off run.
