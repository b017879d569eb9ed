Abstract in a chip top level
============================

The abstract of release 1.0 came from the layout tool's writer with one
obstruction over the whole die on every layer from Metal1 to TopMetal1. That
obstruction covered all 367 signal pins and the TopMetal1 supply straps, so a
chip that honours the abstract as written has no legal way into any pin and
no legal place for a TopVia2 on the supplies. The timing models gave the
block an area of 5,275,698.256 um2, which is the cells' area, against the
LEF size of 3314.4 x 1670.76 um (5,537,566.944 um2). The run was made on the
layout of release 1.0 (c228db1), with the views rebuilt by ``make views`` at
four threads.

Cause and fix
-------------

The writer blocks each occupied layer over the die and only then adds the
pins, so a pin lies inside its own layer's obstruction. ``flow/abstract.tcl``
now replaces each layer's obstruction by the die less an opening at every
pin on that layer. A signal pin gets a corridor from its inner end to the die
edge that is as wide as the pin plus the layer's minimum spacing on either
side (0.21 um on Metal2 to Metal5). The corridor stops at the pin's inner
end, where the block's own wire leaves the pin. Within that spacing of the
pin the block can hold no metal of another net, so the opening shows the
chip nothing that the block needs hidden. Each TopMetal1 supply strap is
opened by the layer's spacing of 1.64 um all round. Metal1, which holds no
pin, keeps one rectangle.

.. code-block:: text

   abstract: Metal1 obstruction in 1 rectangles around 0 pin openings
   abstract: Metal2 obstruction in 127 rectangles around 63 pin openings
   abstract: Metal3 obstruction in 172 rectangles around 169 pin openings
   abstract: Metal4 obstruction in 69 rectangles around 34 pin openings
   abstract: Metal5 obstruction in 104 rectangles around 101 pin openings
   abstract: TopMetal1 obstruction in 32 rectangles around 63 pin openings

``flow/views.tcl`` sets the cell area of every timing model to the die's
width times its height, right after the model is written.

Checks
------

``make check-abstract`` (``scripts/abstract_in_chip.tcl``) builds a chip
top level from the kit's technology and cell LEFs, the block's LEF and the
typical functional Liberty, with no DEF and no netlist of the block. The
block is placed 24.00 um from the west and 21.00 um from the south edge of a
die of 3362.40 x 1712.76 um, so that its pins stay on the top's tracks. Each
of the 367 signal pins gets a top pin of the same layer and size on the die
edge in front of it. A core grid of TopMetal2 straps (6 um wide, one pair
every 100 um) crosses the block, and a macro grid puts TopVia2 vias where the
straps cross the block's TopMetal1 supply pins. The router then routes the
signals on Metal2 to Metal5, globally and in detail.

The check fails when a signal pin of the LEF is missing from the Liberty
cell, when a TopMetal1 supply strap has no via, when the router leaves a
violation or writes no report that can be counted, when a net's wire does
not reach both its pins on the pin's layer, and when any wire or via of the
top lies on one of the block's obstructions. The last test is needed
because the flow's router lets a pin punch through its own block's
obstruction. It routed the old abstract with no violation and no pin-access
error, and OpenROAD's detailed router, tried once by hand on the same top,
gave 0 violations and no DRT-0073 as well.

``make check-lef`` now also fails where an obstruction covers a pin or a
signal pin's way to the die edge it lies nearest, where a layer is left open
by more than its pins with 2 um around each, and where the area of any of
the six timing models differs from the LEF size.

.. code-block:: text

   abstract check: 367 top pins placed in front of the block pins
   abstract check: 25 TopMetal1 supply straps joined to TopMetal2
   abstract check: 0 routing violations
   abstract check: 0 signal pins not reached, 0 signal and 0 supply shapes of the top on the block's obstructions
   ABSTRACT CHECK PASS

   LEF pins 369, DEF pins 369
   antenna areas of 367 signal pins checked
   obstructions checked against 430 pin shapes
   area of 6 timing models checked against the LEF size (5537566.944 um2)
   LEF CHECK PASS

.. list-table:: Abstract and models of release 1.0, before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top shapes on the block's obstructions (signal, supply)
     - 367, 331
     - 0, 0
   * - Routing violations, signal pins not reached
     - 0, 0
     - 0, 0
   * - TopMetal1 supply straps with a TopVia2
     - 25 of 25
     - 25 of 25
   * - Pin shapes under an obstruction (``make check-lef``)
     - 430 of 430
     - 0
   * - Model area
     - 5,275,698.256 um2
     - 5,537,566.944 um2
   * - Run time of ``make check-abstract``
     - under 1 s
     - under 1 s

The old views failed the new LEF check with ``LEF CHECK FAIL: 436
differences`` (430 pin shapes and 6 model areas), and the old abstract failed
the chip check with ``698 shapes on obstructions``.

Bad inputs
----------

Each new check was seen to fail on a damaged copy of a built view, and each
damage is a sign-off fault in ``signoff/beamformer.toml``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Command
     - Message
   * - ``obstructed_abstract_pin``
     - ``tests/faults/obstruct_pin.tcl`` adds the shape of ``beam_valid``
       to the Metal5 obstruction
     - ``make check-abstract``
     - ``on an obstruction: {beam_valid on Metal5}``
   * - ``lowered_supply_pin``
     - ``tests/faults/lower_supply_pin.tcl`` moves every shape of ``VDD``
       from TopMetal1 to Metal5
     - ``make check-abstract``
     - ``VDD has no TopMetal1 shape``
   * - ``obstructed_lef_pin``
     - the obstruction over ``beam_valid`` as above
     - ``make check-lef``
     - ``beam_valid: Metal5 obstruction over the pin or its way to the die
       edge``
   * - ``changed_model_area``
     - ``tests/faults/change_area.tcl`` sets the area of the slow
       functional model back to 5,275,698.256 um2
     - ``make check-lef``
     - ``Liberty area 5275698.256 um2 of beamformer differs from the LEF
       size``

``signoff run signoff/beamformer.toml --only faults -j 1 --out
build/signoff/faults`` planted these four with the eight earlier faults and
gave ``PASS  faults       12 of 12 items passed, 1538 s``.

With the obstruction over ``beam_valid`` the router still routed the pin,
through the obstruction, with no violation. Only the check's own test of the
top's shapes against the obstructions caught it.

Not checked
-----------

The chip check approaches every pin straight from the die edge in front of
it, on the pin's layer. A chip that comes along the block's edge, or from
another layer, is not tried, and the abstract allows no via onto a pin
inside the block's outline. The top level is not timed, not checked for
antennas and not run through DRC as a merged GDS. The check judges the
abstract in ``build/views``, which ``make views`` writes, and the committed
``views/beamformer.lef`` equals it (``signoff run --only rebuilt``: the LEF
and the six constraint files pass).

The six committed timing models in ``views/`` still carry the old area, so
``rebuilt`` fails on them (``beamformer/area (5275698.256 against
5537566.944)``) until they are committed again from ``make views``.
