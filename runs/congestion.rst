Congestion in the central channel
=================================

The route stage's first global route, after the clock tree, left 243 tracks
of overflow at the flow's layer adjustment of 0.25, and 144 after repair. We
want none before detailed routing. Both runs below start from the synthesized
netlist of 297cb1b. The "before" run is that commit as it stands, and the
"after" run is 297cb1b with the changes listed under Fix, which land
together with this record.

Map and nets
------------

``make congestion`` repeats the route stage's first global route on the
clock tree's database (flow/congestion.tcl, with the same corners, clocks and
layer settings, so it gives exactly the route stage's GRT-9010 line). It then
draws the map and sorts the nets on every overflowing edge by kind
(scripts/congestion_map.py). The upper half of each picture is the placement,
coloured by unit: lanes blue, the lanes' descent units green, arbiter red,
point crossbar orange, node crossbar magenta, loader cyan and top-level cells
grey. The lower half is the use of each gcell in its busier direction, with
the overflowing edges in red inside white boxes. ``CONGESTION_DB`` points it
at any other database.

Before (build /var/cache/bachata/route-base):

.. image:: congestion-before.png

After (build /var/cache/bachata/route-b):

.. image:: congestion-after.png

Synthesis flattens most of the arbiter's logic into the top level, so a net
between a lane and unnamed top-level cells counts as a request or grant. The
crossings on the overflowing edges, before::

    kind                                 nets  crossings
    clock                                 104        184
    scan                                   31         61
    lane request and grant                153        370
    point crossbar data and select         62         97
    node crossbar                           6          9
    bank address and write data           196        450
    broadcast to lanes                    126        366
    lane internal                         990       1594
    other                                 120        148

and the worst edge::

    Horizontal congestion at (119.70, 59.28) - (120.27, 59.85), capacity 18, usage 22, over by 4
      clock                  3    lane request and grant   3    bank address and write data  4
      broadcast to lanes     4    lane internal            6    other                        2

Cause
-----

The worst edges sit in the channel's west stretch, between the node stacks
and the first pin channel, in two columns at x 114.8 and 120.2 um. Those are
the M5 supply straps, whose via stacks down to the M2 rails take horizontal
tracks on M3 and M4 all over the die, and the stretch is the one place where
that loss meets a full load. Every wire between the lanes and the arbiter,
the crossbars and the banks crosses it, and so do the loader's root nodes
and the dispatcher's queries, which go to all eight lanes. On top of that,
the lanes own no region, so the placer filled the stretch to its 70% target
with the descent units of lanes 1, 2, 3, 5 and 7 (about 1,300 cells in
15 x 20 um). Their own wires are the largest share of the crossings. The
placer's routability pass saw only a quarter of this overflow, because the
clock tree and the repairs add their cells after it.

Fix
---

- flow/floorplan.py writes a partial placement blockage over the channel's
  west stretch (x 91.5 to 123.8 um, y 43.1 to 86.5 um) at ``neck_density``
  (50%, flow/settings.tcl), and flow/floorplan.tcl creates it. The cap binds
  the global placer only. Taps stand inside it, which the placement check
  refuses, so flow/place.tcl removes it once the cells are spread. The
  stretch then held 33.5% after placement.
- The timing-driven placement relieves congestion down to 90% use
  (``place_route_target``), which leaves room for the cells that the tree and
  the repairs add. Run B gave this value as a literal, and the flow now takes
  it from flow/settings.tcl.
- scripts/check_floorplan.py holds the stretch's density to its cap plus 8
  points that repair and legalisation may add.

Results
-------

Route stage of each build. Cells are standard cells without taps, fill or
macros, counted from the routed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (route-base)
     - Cap alone (route-a)
     - After (route-b)
   * - First global route
     - 219 edges, 243 tracks
     - 201 edges, 215 tracks
     - 202 edges, 210 tracks
   * - After repair
     - 136 edges, 144 tracks
     - 146 edges, 150 tracks
     - 126 edges, 127 tracks
   * - WNS at SS (ps)
     - +23.64
     - +31.72
     - +29.33
   * - TNS at SS
     - 0
     - 0
     - 0
   * - Hold at FF (ps)
     - +11.65
     - +4.70
     - +2.55
   * - Router violations
     - 0
     - 0
     - 0
   * - Cells
     - 84,748
     - 85,563
     - 84,688
   * - Cell area (um2)
     - 12,009.0
     - 12,142.3
     - 12,045.9

The retry loop after the clock tree went from +37.7 to +40.4 ps, and the
descent loop from +37.4 to +39.7 ps. ``make check-floorplan`` passes on
route-b.

Strap pitch, tried after the fix
--------------------------------

To weigh the via stacks, the M5 straps of the core grid were drawn at twice
and four times their pitch in scratch builds of 73f4295 (flow/pdn.tcl
changed there only), and ``make congestion`` repeated the route stage's first
global route on each clock tree database:

.. list-table::
   :header-rows: 1

   * - M5 strap pitch
     - First global route
   * - 5.4 um (the build of bb86d52, third whole sign-off run)
     - 203 edges, 208 tracks
   * - 10.8 um
     - 113 edges, 118 tracks
   * - 21.6 um
     - 131 edges, 140 tracks

Fewer stacks take away about half of the overflow, but four times the pitch
does worse than twice. Each grid also moves the placement, and the overflow
moved with it (at 10.8 um, to the strap columns in the channel's middle and
to the west edge beside the result collector). Neither grid was routed, and
their IR drop and DRC were not checked, so neither has been taken into the
flow. A grid change of this kind needs its own drop check at sign-off, since
the rails then carry the cells' current twice as far.

What is still open
------------------

The goal of no overflow was not reached. The cap moved the lanes' cells out
of the stretch, but the placer then put part of the point crossbar and the
loader there, and the overflow moved east with them, to the opening of the
first pin channel (x 120 to 138 um), where the descent units of several
lanes now sit, and into the north pin channel between P0 and P1. A smaller
group lies at the west edge (x 6 to 10 um), beside the result collector's
fence. The remaining edges again lie on the strap columns, so the next
step is the grid's via stacks over the channel (or M3 and M4 left free of
them there) together with the channel's arrangement. We did not try a wider
pin channel or a guide for the arbiter. Hold at FF fell from +11.65 to
+2.55 ps on a point bank's write data in route-b. With the ECO stage added,
the third whole sign-off run (commit bb86d52) read +6.7 ps of hold at FF and
+35.9 ps of setup at SS, and its route stage left 208 and 128 tracks of
overflow.
