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

Arbiter fence and thinned stacks
--------------------------------

The next round started from b6d2233 (release 1.0, 208 and 128 tracks) and
tried the arrangement of the plan first: the lanes in two columns of four in
the west part, with each scanner and its request flops on the side that
faces the channel. The west part and the rows beside the node stacks give
10,787 um2 of rows, and the lanes synthesize to 7,779 um2, so they fill them
to 72% (81% with scan flops), above the 63% that a region may hold. About a
quarter of the lane logic must therefore use the channel's spare rows, and
every fence decides which quarter that is. Each one tried pushed out logic
whose wires then crossed the channel's opening. The figures are the route
stage's first global route and the one after repair, from scratch builds of
b6d2233 with the change named (folders ``/var/cache/bachata/cong-*``, four
threads):

.. list-table::
   :header-rows: 1

   * - Build
     - Arrangement
     - First global route
     - After repair
   * - cong-c
     - whole lanes fenced, two columns of four
     - 44,001
     - not routed
   * - cong-e, cong-f
     - lane fronts (descent units and scanners) fenced
     - 680, 422
     - not routed
   * - cong-i
     - lane backs fenced at 63%
     - 10,086
     - not routed
   * - cong-l
     - scanner strips fenced, and the arbiter
     - 219
     - not routed
   * - cong-k
     - no lane fence, half the M5 straps and rail stacks
     - 86
     - 55
   * - cong-n
     - arbiter fenced into the opening
     - 27
     - 4
   * - cong-r
     - arbiter and node crossbar fenced, stacks to every fourth rail
     - 6
     - 3
   * - cong-t
     - as cong-r, stacks to every second rail
     - 10
     - 7

The fence that worked holds the arbiter and the node crossbar in the opening
between the node stacks, at the node banks' pin faces and nearest the lanes.
A fence keeps every other cell out, so the opening's tracks are left to the
wires that cross it. The farthest point-request flop lies 73.9 um from the
arbiter (cong-t), inside the plan's 100 um, and ``make check-floorplan``
now holds that distance. Every edge that still overflowed lay on an M5 strap
column, where the stacks down to the rails left 12 to 15 horizontal tracks of
about 21. flow/pdn.tcl therefore removes, after the grid is built, the
stacks of each strap to all but every second rail of its net in the central
channel, the pin channels and a strip of three strap pitches beside the
result collector's fence. The kept stacks are staggered from strap to strap,
so every rail is still fed. Stacks to every fourth rail (build cong, rebuilt
as cong-r) passed the DRC deck, the grid and routing checks but left 3.25% of
VDD drop at the channel's east end, where the rails are fed from one side,
and every eighth rail gave 12.9% (cong-q). Every second rail read 1.43% and
1.47% (cong-t, sign-off's ``ir`` check).

With the hold-buffer changes of runs/hold-buffers.rst added, the build of
85ad811 at eight threads gives 35 tracks on 34 edges at the first global
route and 17 after repair. The map (build ``/var/cache/bachata/m2``):

.. image:: congestion-1.1.png

and release 1.0 for comparison (build of b6d2233, 208 tracks):

.. image:: congestion-1.0.png

The remaining edges carry one track each. They lie beside the result
collector's fence at the west edge (x 6 to 12 um, where the eight lanes'
result words enter it), at the lanes' east edge beside the opening, and in
the channel at the first pin channel, among the point crossbar's cells. A
routability target of 0.85 and a thinned strip twice as wide at the west edge
each gave 15 after repair in one scratch build, which is within what any
change of placement moves, so neither was taken. What limits the figure is
the lanes' area against the west part's rows: about a quarter of the lane
logic spills into the channel, and the wires of whatever spills cross the
same opening as the arbiter's. Meeting the regions' 63% would need about
1,500 um2 more rows in the west part, which the fixed outline does not give.
