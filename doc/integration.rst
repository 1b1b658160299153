Integration notes
=================

Bachata-KNN is delivered as one hard macro, ``bachata_knn``, and the
accelerator places four copies of it. Every copy is the same GDS, LEF and
Liberty. This page lists what the parent level must provide and what it can
rely on.

Views
-----

``make handoff`` writes the views into ``build/handoff/``: the GDS, the LEF
abstract, the signed-off netlist, the SPEF of each corner, Liberty timing
views of the macro for the slow, typical and fast corners, and the SDC of
each mode. Every figure that rests on the SRAM models is an estimate,
because their Liberty has one view for all corners.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Notes
   * - ``clk``
     - 1.35 GHz in functional mode, 200 MHz in scan shift
     - Compute clock. Drives the query, result and load streams
   * - ``hclk``
     - 450 MHz in functional mode, 200 MHz in scan shift
     - Fabric clock, asynchronous to ``clk``. Drives AHB-Lite
   * - ``rst_n``
     - asynchronous
     - Low for at least 4 ``hclk`` periods and 8 ``clk`` periods
   * - ``hresetn``
     - synchronous to ``hclk``
     - Released in step with ``hclk``, as AHB-Lite requires. Low for at
       least 2 ``hclk`` periods

The two resets may be asserted in any order and at any time. What each does
alone is given in the specification (Resets).

Port timing
-----------

Budgets are input and output delays on the port's clock, counted from the
mean clock arrival at the macro's registers, so the parent must balance its
own clock to that arrival (the Liberty view gives it). The macro assumes a
BUFx4 of the LVT library driving each input and 4 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``query_*``
     - ``clk``
     - 300 ps
   * - ``result_*``
     - ``clk``
     - 330 ps
   * - ``load_*``
     - ``clk``
     - 370 ps
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1,000 ps

Pins
----

Query and result streams leave on the west edge (M4 and M6). The load
stream enters on the north edge (M5 and M7). AHB-Lite, the clocks, the
resets and the scan ports are on the south edge (M5 and M7), with the clocks
and resets near its middle. Signals use M1 to M7. M8 and M9 carry only
power.

Power
-----

The macro has one supply, ``VDD``, and one ground, ``VSS``. Its mesh on M8
and M9 carries only supply, in 1.6 um straps at a 5.4 um pitch for each rail,
and the parent connects it from its bumps or its own top metal. The static IR
drop limit of 3% per rail is shared between the levels, because their drops
add.

The drop is signed off with the parent's bumps as feed points. The bumps
stand on a 21.6 um grid, with VDD and VSS alternating as on a checkerboard and
the outer rows and columns 10.8 um inside the die edges, so each rail's bumps
are 43.2 um apart along a row or a column. Each bump has a 12 um pad, which
covers two M9 straps of its rail, because the mesh strap pairs are centred on
the bump rows and columns. Each of those straps is fed at three points along
the pad. ``scripts/bump_sources.py`` writes the points into the sign-off
configuration as ``power.sources``. A parent with another bump plan must
check the drop again. The SRAM power assumed for the drop is 3.0 mW for each
point bank and 1.0 mW for each node bank.

Scan
----

Sixteen chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold
``clk`` flops and chain 15 holds ``hclk`` flops. ASAP7's scan flop has only an
inverted output, so each chain inverts an odd or even number of times, as the
scan shift test reports. ``scan_en`` and ``test_mode`` are high in shift
mode. ``test_mode`` bypasses the ``rst_n`` synchronizer.
