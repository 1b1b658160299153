Power grid and bump feed
========================

The first whole sign-off failed ir and drc on the grid (`signoff-1`_). With
every M9 strap as a feed point the drop was 3.5% on VDD and 4.2% on VSS, and
the deck found 47 M7.W.2 and 529 V6.S.1-2-3 markers in the M6 to M9 via
stacks. An experiment with one feed point at each bump of a 43.2 um array
gave 6.3% on VDD and 12.3% on VSS::

    fail drop/VDD: 6.2961 % (at most 3), 44.1 mV at g_node_bank[1].u_ram.u_macro (98.793, 89.616)
    fail drop/VSS: 12.34 % (at most 3), 86.4 mV at g_point_bank[7].u_ram.u_macro (184.96, 22.296)

Where the drop came from
------------------------

The sign-off power run puts 115 mW on each rail for the drop: 41 mW in the cells, 6.9 mW
in each point bank and 4.8 mW in each node bank. A node bank is 14.6 x 6 um,
so it draws about 6.8 mA on 88 um2, ten times the density of the lanes. Its
current reached the mesh through two or three 0.12 um M5 straps and one M6
strap, so with every strap fed the node banks still dropped 25 to 29 mV,
where the logic away from the SRAMs dropped 4 to 8 mV. Above that, the 1.6 um
M8 and M9 straps at 21.6 um covered only 7% of each layer for each rail, and
M9's 0.4 ohm a square spread a point feed badly.

The new grid
------------

We kept the rails and the M5 and M6 straps, and changed the rest:

* M8 and M9 carry 1.6 um straps at 5.4 um for each rail, 1.1 um apart, which
  is as dense as the wide-metal spacing allows at that width. Each VDD and
  VSS pair is centred on a bump row or column.
* M7 carries 0.544 um straps at 10.8 um for each rail, so that the M6 straps
  reach M8 through plain via arrays and no M7 pad is wider than the strap.
* The node banks get a grid of their own: M5 straps at 1.62 um, M6 at 2.0 um
  and M7 at 5.4 um, joined to the M4 pins and to M8.
* The cut pitch is 78 nm on V6 and 114 nm on V7 and V8.

The feed is a bump array over the block, 21.6 um apart with VDD and VSS
alternating, 12 um pads, and three points on each M9 strap under a pad
(doc/integration.rst, Power). ``scripts/bump_sources.py`` writes them.

Trials
------

The trials ran in scratch OpenROAD sessions with analyze_power_grid, the
sign-off power of each instance and the kit's resistances, on the clock-tree
database. The same setup gave 6.28% and 12.30% for the old grid with the
43.2 um points, against sign-off's 6.30% and 12.34%.

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - VDD (%)
     - VSS (%)
   * - Old grid
     - One point a bump, 43.2 um for each rail
     - 6.28
     - 12.30
   * - Dense M8 and M9, M7 straps, node bank grid on M5 and M6
     - One point a bump, 21.6 um checkerboard
     - 1.85
     - 1.82
   * - Same
     - 12 um pads, 21.6 um checkerboard
     - 1.35
     - 1.48
   * - Same
     - 16 um pads, 21.6 um checkerboard
     - 1.31
     - 1.36
   * - Same
     - 16 um pads, 32.4 um checkerboard
     - 1.61
     - 1.64
   * - Final grid, node bank grid up to M7
     - One point a bump, 21.6 um checkerboard
     - 1.90
     - 1.83
   * - Final grid
     - 12 um pads, 21.6 um checkerboard
     - 1.40
     - 1.48

With every strap fed, the layout tool's own solver put the node banks at
13.9 mV without a grid of their own and at 4 to 7 mV with it. M7 straps at
21.6 um left parts of the grid cut off (17% on VSS), so they stay at 10.8 um.
The worst points of every trial are at the node banks, then at the point
banks (4 to 6 mV).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - IR drop, VDD (sign-off)
     - 3.51% with every strap fed, 6.30% with a point a bump at 43.2 um
     - 1.40% with the bump pads (9.8 mV at node bank 2)
   * - IR drop, VSS (sign-off)
     - 4.21% with every strap fed, 12.34% with a point a bump at 43.2 um
     - 1.48% with the bump pads (10.3 mV at node bank 1)
   * - Deck markers beyond a stock block's
     - 576
     - 0
   * - Router violations
     - 0
     - 0
   * - Worst setup slack at route, SS (ps)
     - +23.0
     - +8.6
   * - Worst hold slack at route, FF (ps)
     - +10.0
     - +1.35

Sign-off (``--only ir`` and ``--only drc`` on the routed layout)::

    PASS  ir           2 of 2 items passed, 1184 s
          pass drop/VDD: 1.3974 % (at most 3), 9.78 mV at g_node_bank[2].u_ram.u_macro (98.793, 39.96)
          pass drop/VSS: 1.4769 % (at most 3), 10.3 mV at g_node_bank[1].u_ram.u_macro (98.793, 89.232)
    PASS  drc          3 of 3 items passed, 1194 s
          note: 48671 markers lie in 13 rules that stock blocks break too, and are not judged

M7.W.2 and V6.S.1-2-3 are gone. Of the stock rules, V6.M7.AUX.2 rose from
390 to 5,057 markers and V7.M8.AUX.2 from 1,835 to 11,980, because these
rules mark every via cut that is narrower than its wire, and the grid now
has many more V6 and V7 arrays. The deck ran on 52 of the 260 windows, as
in the first sign-off.

The router finished with no violations. The global route of the placed
design left 108 tracks of overflow on 104 edges (171 in the first
sign-off), and the incremental global route before detailed routing left 130
tracks on 106 edges, against 154 on 118 for the old grid. M7 carries about as much signal wire as before (46,800 um
against 48,900). Setup slack at route fell from +23.0 to +8.6 ps. The worst
path is inside lane 1's descent unit, an adder chain whose capture clock
arrives 40 ps early, far from the node banks and their grid, and slack at
placement and after the clock tree was no worse than before (+35.0 and
+14.0 ps). Hold at FF ended at +1.35 ps after detailed routing, where the
repair had left +10.

Not checked here: the rest of sign-off, the power figures and the own
checks. The sign-off power run gave 114 mW for the drop, as before.
