Floorplan check on a wrong setting
==================================

``scripts/check_floorplan.tcl`` holds a placed DEF to the flow's settings and the plan's floorplan and
scan targets. To see it fail, it was run on the placed design of the latest run with two settings
changed by a file that ``CHECK_SETTINGS`` names: a macro halo of 40 um in place of 15, and channel A at
140 um in place of 110. The file was made for the test and not kept.

.. code-block:: text

   CHECK_SETTINGS=wrong_settings.tcl FLOORPLAN_DEF=build/flow/5_place.def \
       openroad -exit -no_init scripts/check_floorplan.tcl

It exited with 1. The settings file lay in a temporary folder, whose path is left out of the first line
below:

.. code-block:: text

   settings changed by wrong_settings.tcl
   FAIL  channel A 110.0 um (plan 140.0)
         _3770_ lies in a macro keep-out
   FAIL  macro keep-outs of 40.0 um clear of cells and rows (6270 intrusions)
   floorplan check: 2 failed

On the same DEF with the committed settings all 24 checks passed, and the scan line reads
``NOTE  chains not stitched yet: 8 planned over 11834 flops, about 1479 each``. Once scan data pins are
connected, the check requires every flop to be on a chain; it does not yet trace the chains.

On a DEF from global placement, where cells are not on rows yet, the check holds only the rows to the
keep-outs and says so in a note, so CI can run it on the flow's last DEF
(``make check-floorplan CHECK_DEF=build/flow/4_global.def``).

Global placement of the larger core
-----------------------------------

On the globally placed DEF of commit 667f942 (the layout of ``final_outline``), CI's run of the check
failed with one intrusion:

.. code-block:: text

         rebuffer13832 lies in a macro keep-out
   FAIL  macro keep-outs of 15.0 um clear of cells and rows (1 intrusions)
   NOTE  105682 cells are not on rows yet, so only the rows were held to the keep-outs

The check had skipped only the cells that were off the rows, and judged the few that sat on a row
boundary by chance, although their places are not yet legal. It now judges cells only where every
standard cell stands on a row (a legal placement), and the rows always. On the same DEF it then
passed, with the note that 105,682 cells are off the rows. On the routed DEF of that commit with a
halo of 40 um (``set macro_halo 40.0`` in the ``CHECK_SETTINGS`` file) it still failed, with 21,249
intrusions, and with the committed settings all 25 checks passed.

Utilization before the clock tree
---------------------------------

Release 1.1 narrowed the utilization test to within 1 point of 53%, the goals' band. CI runs the check
on the globally placed DEF (``make ci-check-floorplan``), and on commit dbe2ffa it failed there:

.. code-block:: text

   FAIL  utilization 51.7% (target 53.0%, within 1 point)
   floorplan check: 1 failed

At global placement the cells are the synthesized ones with their scan flops; the clock tree, repair
and hold buffers come later, and the flow sized the core for them with ``cell_area_growth`` (1.076).
The final layout of the same commit reads 53.3%. The check now tells the stages apart by the clock
port's net: once the tree is built it drives clock buffers, before that it drives the registers, gates
and macros directly. On a layout before the tree it asks only what the final layout can still reach:
the utilization now must not lie above the band, and the cells grown by the whole planned growth must
not leave it below the band. The final layout is held to the band itself, as before.

Runs on the layout of the 1.1 flow (the DEFs of ``build/flow``), all with the committed settings
unless a ``CHECK_SETTINGS`` file changed the target (files made for the test and not kept):

.. list-table::
   :header-rows: 1

   * - DEF
     - Target
     - Utilization line
     - Verdict
   * - ``4_global.def``
     - 53%
     - ``51.7% before the clock tree, 53.8% with the planned cell growth of 1.076``
     - all 24 passed
   * - ``5_place.def``
     - 53%
     - ``51.9% before the clock tree, 54.1% with the planned cell growth of 1.076``
     - all passed
   * - ``9_final.def``
     - 53%
     - ``53.3% (target 53.0%, within 1 point)``
     - all passed
   * - ``4_global.def``
     - 48%
     - ``51.7%`` lies above 49%
     - 1 failed
   * - ``4_global.def``
     - 56%
     - ``53.8%`` with the whole growth stays below 55%
     - 1 failed
   * - ``9_final.def``
     - 55%
     - ``53.3%`` outside 54-56%
     - 1 failed

The test before the tree is weaker than the final one by design: an outline so large that the final
layout would land up to about 2 points below the band, or so small that it would land above it,
passes at global placement, since the growth still to come is known there only as the plan's. The
final layout's check (``make final-floorplan``, part of ``make project-checks``) and the sign-off goals
hold the band.
