Floorplan of release 1.3
========================

Release 1.2 routed only because it kept release 1.1's placement. The same
floorplan with the 1.2 RTL from scratch (respin-1.2) overflowed by 442
tracks at the route stage's first global route. This record gives the
measurements of that respin, the arrangements that we then tried in the same
outline, each judged at global route, and the one that we kept. Every build
here is the 1.2 RTL through the flow of its commit at ``THREADS`` 4 to 6,
and its figures are the flow's own: the placement stage's global route, the
route stage's first global route repeated on the clock tree's database
(``make congestion``), and the worst setup slack at SS after the tree.

Measurements
------------

``scripts/floorplan_survey.py`` reads a build and writes the figures below.
They come from the respin build of 74d24d2 (``resp12``), whose floorplan
derived a die of 194.832 x 129.870 um from the synthesized area instead of
keeping the released one.

Area of each unit against the rows of its region, in um2. The lanes' region
is the rows west of the node stacks less the fences there.

.. list-table::
   :header-rows: 1

   * - Unit
     - Region
     - Synthesized
     - Placed
     - Rows
     - Placed over rows
   * - Lanes
     - west part
     - 7,857
     - 8,809
     - 10,105
     - 87%
   * - Dispatcher and result collector
     - west strip
     - 392
     - 481
     - 710
     - 68%
   * - Point crossbar and loader
     - channel
     - 593
     - 676
     - 3,609
     - 19%
   * - Arbiter and node crossbar
     - opening
     - 56
     - 65
     - 604
     - 11%

Counting every cell centred in a region, the channel was 65% full: 22% of
the lanes' placed area lay outside the west part, in the channel.

Nets whose global routes cross the opening between the node stacks, on its
west line (x 91.91 um):

.. list-table::
   :header-rows: 1

   * - Kind
     - Nets
   * - Lane internal
     - 436
   * - Other (top level)
     - 154
   * - Point crossbar
     - 157
   * - Lane request and grant
     - 153
   * - Node crossbar
     - 153
   * - Bank address and write data
     - 141
   * - Clock, scan, broadcast
     - 124
   * - All (use of M2, M4, M6 tracks)
     - 1,318 (51%, 62%, 60%)

Every one of the 20 worst edges was horizontal. At the mouth of the first
north pin channel M4 ran at 8 of 8 to 10 of 12 tracks and M2 at 4 of 7 to
12 of 15, while M3, M5 and M7 had room (1 to 10 of 6 to 16). Over the
windows, the horizontal layers ran at 41 to 66% of their free tracks and the
vertical ones at 9 to 49%. Four in five overflowing edges lay on the column
of an M5 supply strap, whose via stacks down to the rails block M2 to M4
tracks. The point banks have their 139 signal pins on one long edge on M4
(0.288 um pitch), and the node banks their 65 pins on one edge (0.048 um);
two facing point banks need 9.6 um of channel at 45% of the M3, M5 and M7
tracks, which is the 9.666 um channel of the floorplan.

Review
------

The plan (specification, Floorplan) was read against the requirements and
these measurements before its first run. The findings are rows 17 to 22 of
the design review, and their fixes were in the plan of arrangement A.

Arrangements
------------

.. list-table::
   :header-rows: 1

   * - Build
     - Arrangement
     - Placement global route (tracks)
     - First global route after the tree (tracks)
     - Setup after the tree (ps)
   * - respin
     - Release 1.1's floorplan (rows of point banks along the north and
       south edges, node banks at their west ends, lanes in the west part)
     - 299
     - 442
     - +16.0
   * - old-thinned
     - The same with every M5 strap's via stacks thinned to every second
       rail over the whole core, in the released outline
     - 273
     - 423
     - +26.5
   * - A
     - Reviewed plan: one row of point banks along the north edge, node
       banks in two facing stacks right under its middle with the arbiter
       and node crossbar in their gap, dispatcher and result collector in a
       west strip
     - 297
     - 358
     - +9.2
   * - B
     - A with the stacks thinned to every second rail over the whole core
     - 63
     - 133
     - +15.6
   * - C
     - B with the node banks in one stack of four facing west
     - 263
     - not reached
     - n/a
   * - D
     - B with the node banks' wrappers in the gap
     - 245
     - not reached
     - n/a
   * - E
     - B with the gap sized for its mouths' nets (13.8 um)
     - 57
     - 224
     - +16.3
   * - F
     - E with the result collector unfenced and the dispatcher in the
       north-west corner
     - 31
     - 120
     - +15.8
   * - G
     - F with the arbiter in a fence of its own under the bank band and
       the node stacks half way down, around the node crossbar
     - 9
     - 71
     - +25.2
   * - H
     - G with the node gap sized for its mouths' nets (10.7 um)
     - 48
     - 37
     - +19.7
   * - I
     - H with the node banks' wrappers in the node gap
     - 68
     - 70
     - +23.7
   * - J
     - I with the placer's routability target at 0.8 instead of 0.9
     - 37
     - 87
     - +10.3
   * - K (kept)
     - I with the VDD and VSS straps on M5 half a pitch apart
     - 49
     - 43
     - +21.9
   * - L
     - K with the node stacks flush with the south edge
     - 31
     - 88
     - +20.9
   * - M
     - K with the node banks in two facing pairs, a third and two thirds
       of the way down, each pair round a gap of its own
     - 22
     - 42
     - +17.5
   * - N
     - K with each lane held to an upright strip of its own
     - failed
     - not reached
     - n/a
   * - O
     - K without the rails on M2
     - 36
     - 82
     - +13.0

C and D were judged at placement. Their builds' later stages ran after the
next change had landed in the working tree, so their tree-stage figures
belong to the next arrangement and are left out. Builds of one arrangement
that differ only a little move the overflow by some 30 tracks either way
(H, I and J), so we kept changes that removed a cause that the maps showed
and judged the rest as noise.

What each step showed:

- The old arrangement with the thinned grid still overflowed at the north
  pin channel's mouth and across the opening, so the thinning alone does
  not answer the lanes' missing rows.
- A moved the overflow from the channel's mouth into the lane field, in
  columns on the M5 straps. Thinning the stacks (B) removed two thirds of
  it.
- In B and E the rest sat at the gap between the node stacks, whose two
  mouths every wire of the arbiter had to pass. A single stack (C) walled
  off the lanes' horizontal wires instead.
- In E the west strip's edge overflowed. The collector's 256-bit output
  multiplexer is an AND-OR tree over eight lanes, and with the collector
  fenced along the west edge all 2,048 of its inputs crossed the lane field.
  Unfenced (F), the nets over the old strip's edge fell from 3,697 to 1,240
  layer crossings.
- In F the overflow formed one column under the middle of the row, where
  the arbiter, the node banks and the point crossbar's wires met. G gave the
  arbiter a fence of its own under the band and moved the node stacks half
  way down among the descent units.
- In I about half the remaining edges still lay on the strap columns, where
  the VDD and VSS stacks stood side by side. K moved the VSS straps half a
  pitch away, so that each column of the route grid carries the stacks of
  one net.
- After K the rest lay around the node gap. With the stacks at the south
  edge (L) the gap kept only one mouth and overflowed there. Two pairs with
  a gap each (M) gave the same figure as K. Strips for the lanes (N) held
  each lane as a fence holds its units, and detailed placement found 9,602
  sites too few. Dropping the M2 rails (O) gave no room that the router
  could use. None of these was kept.

Release build and margins
-------------------------

The flow of 3364a60 (arrangement K with the spare cells that the flow now
places after the timing-driven global placement, and rail pieces that keep
the via stacks at both ends) gave the release build. The margin builds run
the same floorplan and flow from scratch (``make margin-rtl11`` and ``make
margin-adjust30``); the second stops before detailed routing, as the target
asks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build (1.2 RTL)
     - 1.1 RTL (a520a25)
     - 1.2 RTL, adjustment 0.30
     - Target
   * - Placement global route (tracks)
     - 58
     - 29
     - 137
     - n/a
   * - Route stage's first global route
     - 70
     - 58
     - 286
     - 0 (release build)
   * - When detailed routing starts
     - 24
     - 13
     - 88
     - 0
   * - Router violations at the end
     - 0
     - 0
     - not routed
     - 0
   * - Setup at SS, flow's extraction (ps)
     - +36.1 after the ECO
     - +37.0 at the route stage
     - +33.7 on global routes
     - at least +20 for the 1.1 RTL
   * - Hold buffers
     - 1,827
     - 1,861 at the route stage
     - 1,912 at the tree stage
     - at most 2,500

Every routability target is missed. Against release 1.2's respin the first
global route fell from 442 to 70 tracks and the one before detailed routing
from 389 to 24, and no arrangement reached 0. What limits it is the
horizontal tracks in the lane field. The lanes and the unfenced units fill
the open rows to 67% by synthesized area with scan flops, and the horizontal
layers (M2, M4, M6) there carried 76% of their tracks at the release build's
first global route, against 56% on the vertical ones. The edges that stay
over are all horizontal, around the node gap and under the arbiter, where
the node crossbar's and the point crossbar's wires cross the lanes' own:
in the release build 146 crossings of node crossbar nets and 143 of point
crossbar nets on 65 overflowing edges, beside 357 of lane-internal nets. A
layer adjustment of 0.30 takes a further 7% of every layer, and the
horizontal ones have no such room. The outline and pins are the parent's, so
the die could not grow, and the RTL stays as it is.

Maps
----

Each picture shows the placement coloured by unit above (lanes blue, the
lanes' descent units green, arbiter red, point crossbar orange, node
crossbar magenta, loader cyan, top-level cells grey) and the use of each
gcell at the route stage's first global route below, with the overflowing
edges boxed.

Respin of the 1.2 RTL on release 1.1's floorplan:

.. image:: floorplan-1.3-respin.png

The old arrangement with the thinned grid:

.. image:: floorplan-1.3-old-thinned.png

A, B, F, G and K:

.. image:: floorplan-1.3-a.png

.. image:: floorplan-1.3-b.png

.. image:: floorplan-1.3-f.png

.. image:: floorplan-1.3-g.png

.. image:: floorplan-1.3-k.png

The release build:

.. image:: floorplan-1.3-release.png
