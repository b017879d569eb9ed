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
