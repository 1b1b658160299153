Bachata-KNN specification
=========================

Bachata-KNN finds the four nearest points of a tile for each query that it
receives. A tile holds up to 2,048 points, sorted into 256 buckets of eight by
a 255-node tree. ``LANES`` query lanes (8 in this implementation, 4 to 10
allowed) work in parallel. Each lane walks the tree for one query while it
scans buckets for the query before it, and all lanes share twelve SRAMs
through one arbiter. The block is one hard macro in ASAP7, closed at
1.35 GHz, and the same macro is placed four times in the accelerator.

This page is the specification that the RTL and the cycle-accurate reference
model both follow. Ports, registers, the tile format and the result word are
in the Bachata-KNN interface document. The rules below are exact to the
cycle wherever a result, its order or a counter can depend on them.

Conventions
-----------

Cycle ``n`` of ``clk`` is the interval from rising edge ``n`` to edge
``n+1``. "X in cycle ``n``" is the value that a register holds after edge
``n``. "X is set in cycle ``n``" means that X takes the new value at edge
``n+1``. The same holds for ``hclk``. Combinational terms in a rule use the
register values of that cycle.

Tile and tree
-------------

Bucket ``b`` (0 to 255) holds up to eight points in slots ``j`` = 0 to 7.
Slot ``j`` of bucket ``b`` is word ``b`` of point bank ``(b + j) mod 8``, and
its memory address is ``8b + ((b + j) mod 8)``. Node ``n`` (0 to 254) is word
``n div 4`` of node bank ``n mod 4``. Its children are ``2n+1`` (left) and
``2n+2`` (right). Levels 0 to 7 hold nodes ``2^l - 1`` to ``2^(l+1) - 2``.
Bottom node ``127+k`` owns buckets ``2k`` (left) and ``2k+1`` (right).

A query goes right at a node when its coordinate in the node's split
dimension is greater than or equal to the split value. The eight decisions,
root first, give the home bucket ``h`` from its most significant bit down.
At level ``l`` the plane difference is ``e_l = q[dim] - split`` (17 bits,
signed), and the candidate is the bucket ``h XOR (1 << (7 - l))``. Nodes 0, 1
and 2 are also held in flip-flops, written from beat 0 of the tile, so the
lane decides levels 0 and 1 in one cycle without a bank read.

Squared distances are exact: ``(px-qx)^2 + (py-qy)^2 + (pz-qz)^2`` with
17-bit differences, kept as 36 bits. The plane distance of a candidate is
``e_l^2``. The largest value, ``2^36 - 1``, is written MAX.

Configuration
-------------

The compute side holds the active configuration: lane enable mask, backtrack
bound and deferral limit. It changes only when a transfer from the fabric
side lands (Clock domain crossings). Reset values are all lanes enabled,
bound 2 and limit 15. A bound of 3 acts as 2, and reads back as 3.

Query port and dispatcher
-------------------------

The port flip-flops take ``query_tvalid`` and ``query_tdata`` at every edge,
together with a copy of ``query_tready``. A query is accepted in cycle ``c``
(``acc(c)``) when both copies are high, which means that it was transferred
at edge ``c``. It enters the dispatch queue, four entries deep, at edge
``c+1``.

``query_tready`` in cycle ``c+1`` is high when all of these hold in cycle
``c``: the tile is valid, the compute side holds a configuration
(``cfg_loaded``), the loader is idle and sees no ``load_tvalid``, the active
mask is not zero, and ``queue(c) - pop(c) + acc(c) + query_tready(c) <= 3``.

Dispatch mask ``m(c)`` is the active mask if it is not zero, else the last
non-zero active mask (reset: all ones). In cycle ``c`` the head of the queue
is handed to the lowest lane ``L`` with ``m(c)[L]`` set and an empty descent
stage, leaving out the lane that was handed a query in cycle ``c-1``. The
hand-over register and the lane's root clock gate enable are set in cycle
``c``. The lane's descent stage takes the query at edge ``c+2``, so its first
descent cycle is ``d0 = c+2``. The lane keeps the backtrack bound of cycle
``c+1`` for the whole query.

Descent
-------

In ``d0`` the lane decides levels 0 and 1 from the node flip-flops and sets
the request for the level 2 node. A node request for node ``n`` goes to bank
``n mod 4`` at word ``n div 4``. A request in cycle ``r`` that is granted
reads the bank at edge ``r+1``, and the lane compares in ``r+1`` and sets the
request for the next level, which is made from ``r+2``. A request that is not
granted is made again in the next cycle, and counts one node deferral. Without
conflicts the level 2 to 7 requests are made in ``d0+1``, ``d0+3``, ...,
``d0+11``, and the level 7 word arrives in ``t7 = d0+12``.

The home bucket's fill count comes from the level 7 word. The two levels with
the smallest ``|e_l|`` give candidate 1 and candidate 2, in that order, and a
tie goes to the lower level. For candidate ``k`` (1 or 2) with ``k <=
bound``, a fill-count read of its bottom node ``127 + (c_k >> 1)`` is made,
unless its level is 7, whose fill count comes from the level 7 word.
Candidate 1 is read first. The first of these reads is requested from ``t7+2``, and the second from the
cycle after the first one's grant. Each is repeated until granted.

The descent is done in cycle ``D = max(t7 + 4, F + 1)``, where ``F`` is the
cycle in which the last fill-count word arrives (grant cycle plus one). From
``D`` the descended query waits for the scanner.

Scanner
-------

The scanner makes at most one point request a cycle. Its request register
holds a read of slot ``j`` of bucket ``B`` (bank ``(B + j) mod 8``, word
``B``), a bare end token, or nothing.

Arbitration of a read in cycle ``g``:

- Granted: the decision of the read is "granted".
- Not granted: one point deferral is counted. If the read has already lost
  ``limit`` times or more (the active deferral limit in cycle ``g``), the
  decision is "elided". Otherwise the loss count goes up by one and the read
  is requested again in ``g+1``.

A granted or elided read is decided. The next request is set in the cycle of
the decision:

1. If ``j + 1`` is below the fill count of the bucket, slot ``j+1`` of the
   same bucket.
2. Else, for each later candidate ``k`` in order (after the home bucket:
   candidate 1 then 2; after candidate 1: candidate 2), the candidate is
   visited when ``k <= bound`` and its plane distance is below ``fb(g)``. A
   visited candidate counts as a bucket visited. If its fill count is not
   zero, its slot 0 is next. If it is zero, the next candidate is tried in
   the same way.
3. Else the query ends, and the end flag goes with this cycle's decision.

``fb(g)``, the fourth-best distance of the query's own list, is the fourth
entry of the top-four list if the list holds four entries, no end flag is
in the pipeline (slots decided in ``g-7`` to ``g-1``) and the list is not
held (Top four). Otherwise it is MAX.

The last decision of a query and the start of the next one can fall in the
same cycle, so the scanner needs no idle cycle between queries.

A query starts in cycle ``c`` when its descent is done (``D <= c``), the
scanner is idle in ``c`` or decides the last read of the query ahead in
``c``, and ``U(c) <= 1``. ``U`` counts the lane's queries that have started
and not yet left the result register. It rises at the edge after a start and
falls at the edge at which the collector takes the lane's result register. At the start the home bucket counts as
visited and the first request is found as in rule 2 with ``fb`` = MAX, with
the home bucket's slot 0 ahead of the candidates when its fill count is not
zero. If there is nothing to read, the request register holds a bare end
token, which is decided in ``c+1`` and carries the end flag. For the start
rule a bare end token counts as the last read of its query. A visited
candidate with a fill count of zero still counts as visited. The descent
stage is empty from ``c+1``.

Distance pipeline and top four
------------------------------

A slot decided in cycle ``g`` carries a point if it was granted, and the end
flag if it ended its query. The bank is read at edge ``g+1``. The word is in
the crossbar register at ``g+2`` and the lane's input register at ``g+3``.
The differences are registered at ``g+4``, the squares at ``g+5`` and
``g+6``, and the sum at ``g+7``. The top-four list handles the slot in cycle
``g+7`` and is updated at edge ``g+8``, eight edges after the grant. Only a
granted point loads the distance pipeline's input registers, so the squarers
hold still while the lane is idle, disabled or waiting on a deferred read.

The list holds up to four entries in ascending order of (distance, memory
address). A point goes in at its place. When the list is full, it goes in
only if its (distance, address) is below the fourth entry's, which then
drops out.

A slot with the end flag, handled in ``t``, first puts in its point if it
has one. If the result register is empty in ``t``, the list moves into it at
edge ``t+1`` and the list is emptied. Otherwise the list is held, complete,
and moves at the edge after the first cycle in which the result register is
empty. No point of a later query reaches a held list, because such a query
cannot start (``U``).

The result word (Bachata-KNN interface, Result word) takes the query's ID, the list's entries
and their count, the number of its reads that were elided, the number that
were granted (points evaluated) and the number of buckets visited, home
included.

Result collector
----------------

Lanes whose list moves into their result register in cycle ``c`` join the
completion queue at edge ``c+1``, in ascending lane order. In cycle ``c``,
if the completion queue is not empty and the output register is empty or
its word is taken in ``c`` (``result_tvalid`` and ``result_tready``), the
head lane's result moves into the output register at edge ``c+1``, and that
lane's result register is empty from ``c+1``.

Each lane writes its own index, 0 to ``LANES`` - 1, into bits 45:42 of every
result that it loads, so the host can tell which lane served each query.

Bit 46 of the result word is the approximate flag. It is high when the
query's elided count (bits 28:24) is not zero, so that a result router can
tell exact answers from approximate ones on one bit. The collector forms it
from the word that moves into the output register and loads it into that
register's bit 46 at the same edge, so it always belongs to the word beside
it. Bits 39:37 and 47 stay zero.

The block's revision reads in ``INFO`` bits 15:8, major in 15:12 and minor in
11:8, and is 0x14. Each of the eight bits comes from a tie cell of its own,
so that a later metal-only change can set or clear it.

Arbiter
-------

Each of the twelve banks has a round-robin arbiter over the lanes. In each
cycle the grant goes to the first requesting lane at or after the bank's
pointer, counting upwards and wrapping. The pointer then moves to the lane
after the one granted, and stays where it is in a cycle without requests.
Pointers reset to lane 0. A lane makes at most one point request and one node
request a cycle. During a load the loader owns every bank, and no lane
requests.

Loader
------

The port flip-flops take ``load_tvalid``, ``load_tlast`` and
``load_tdata`` at every edge, together with a copy of ``load_tready``. A beat
is taken in cycle ``c`` when both copies are high.

- Idle: a beat taken while idle is beat 0 of a new load, ahead of the rule
  that follows. Otherwise, when ``load_tvalid`` is seen in ``c``,
  ``query_tready`` is low in ``c``, no query is in flight in ``c`` and none
  was accepted in ``c``, the loader starts a load with beat 0 in ``c+1``.
- Loading: each beat taken is written at its beat number. Beat 0 clears the
  tile valid status and writes the node flip-flops, also in a load that is
  later rejected. A beat with ``load_tlast`` ends the load: valid tile if
  it was beat 1087, else a load error. Beat 1087 without ``load_tlast`` is a
  load error, and the loader drops beats up to and including the next one
  with ``load_tlast``.
- ``load_tready`` in cycle ``c+1`` is high when the loader is loading or
  dropping in ``c+1``.

A load error sets the load error status and counts once. Only a valid tile or
``rst_n`` clears the status. Bank writes land no later than the second edge after the beat is
taken.

Busy and counters
-----------------

A query is in flight from the edge on which it is accepted until the edge on
which its result is taken. Busy is high while a query is in flight or the
loader is not idle. It is registered: busy in cycle ``c+1`` reflects cycle
``c``, counting ``acc(c)``, and passes a synchronizer from there. The counters count the events of cycle ``c`` at edge
``c+2``: queries accepted, results taken, points granted, reads elided,
point and node deferrals, cycles with a query in flight, and load errors.

Clock gating
------------

Each lane, the arbiter (with the crossbars and banks), the loader, the result
collector and the counters run on a root-gated copy of ``clk``. A gate's
enable is registered on the free clock from its unit's activity in cycle
``c``, so the unit's clock has an edge at ``c+2`` only if the unit was active
in ``c``. A lane is active from the cycle in which its hand-over is set until
the cycle after the collector takes its result. The arbiter is active while
any lane or the loader is active, the collector while any lane, its own queue
or its output register holds a result, and the counters while the query port
is open, a query is in flight, a result is offered, the loader is active or
an event waits to be counted. While ``rst_n`` or its synchronized copy is
asserted, every root gate is held open (Resets).

Below the root gates, synthesis puts the registers that share an enable
behind one gate of up to 64 registers, and the tree builder buffers the
clock behind each gate. The scanner's copies of the next query's candidates
have a gate of their own in each lane, which opens in the cycle after a
start and for scan shift. It is not held open in reset, because the copies
have no reset, and their next state is the same as with the enable that
they had before.

A point bank is enabled only in a cycle in which the arbiter grants it or the
loader writes it. A lane's distance pipeline loads a stage only for a point
granted to that lane, so the squarers' operands hold still while the lane is
idle, disabled or waiting on a deferred read.

Clock domain crossings
----------------------

Configuration, from ``hclk`` to ``clk``, by a four-phase handshake with held
data:

- Fabric side, every ``hclk`` edge: a write to ``LANE_ENABLE``,
  ``BACKTRACK`` or ``DEFER_LIMIT`` marks the configuration dirty at the
  edge where it lands (word writes only), so the request rises one edge later at the earliest. When the
  request is low, the synchronized acknowledge is low, the compute side is
  not seen in reset, and the configuration is dirty, the held data take the
  current register values, the request rises and dirty clears (unless a
  write lands at the same edge). When the request and the synchronized
  acknowledge are both high, the request falls. When the compute side is
  seen in reset, the request falls and the configuration is marked dirty.
- Compute side, every ``clk`` edge: the request passes two synchronizer
  flip-flops. The acknowledge follows the second stage. When the second stage
  is high and the acknowledge is low in cycle ``c``, the active
  configuration takes the held data at edge ``c+1``, and ``cfg_loaded`` is
  set.

A request that rises at an ``hclk`` edge is first taken at the first ``clk``
edge strictly after it, so the active configuration changes at the third
``clk`` edge after the request rises. The held data are not reset by either
reset, and change only while the request and the synchronized acknowledge
are both low, so the compute side never takes a torn or changing word.

Counter snapshot, from ``clk`` to ``hclk``, by the same handshake in the
other direction: writing 1 to ``SNAPSHOT`` bit 0 marks a snapshot pending at
the edge where the write lands.
When pending, with the request and the synchronized acknowledge low, the
request rises. The compute side copies its counters into held registers at
the edge after the cycle in which its second synchronizer stage is high and
its acknowledge low, and raises the acknowledge. When the fabric side sees
the acknowledge high, it copies the held registers into ``QUERIES`` to
``LOAD_ERRORS``, drops the request and clears pending. A compute reset seen
on the fabric side abandons a pending snapshot, also at an edge where the
snapshot would complete. A ``SNAPSHOT`` write that lands at the same edge as
a completion or an abandon leaves a new snapshot pending.

Status bits tile valid, busy, load error and compute domain in reset pass
two-flop synchronizers into ``hclk``. Compute domain in reset is the reset
synchronizer's output, so it rises as soon as ``rst_n`` is asserted. The
synchronizer flip-flops on both sides have no reset.

AHB-Lite timing
---------------

An address phase is taken at an ``hclk`` edge where ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. For a write taken at edge
``A``, ``ahb_hwdata`` is registered at ``A+1`` and the register changes at
``A+2``. A read taken at ``A`` loads ``ahb_hrdata`` at ``A`` from the values
before that edge, with a word write that lands at ``A`` passed through: its
data if it changes the register read, and in ``STATUS`` the pending flag
that it sets (bit 4 for ``LANE_ENABLE``, ``BACKTRACK`` or ``DEFER_LIMIT``,
bit 5 for a 1 written to ``SNAPSHOT``). Registers are decoded on ``ahb_haddr[11:2]``. A read taken directly
after any write address phase (at the next edge, also a byte write or a write
to a read-only or unmapped address) gets one wait state:
``ahb_hreadyout`` is low in its first data cycle, and ``ahb_hrdata`` is
loaded one edge later.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, which ``test_mode`` bypasses. The three stream port flops,
``query_tready``, ``load_tready`` and ``result_tvalid``, clear asynchronously
on ``port_clear_n``, the AND of ``rst_n`` and the synchronized reset, which
falls straight from the pin when ``rst_n`` is asserted and rises with the
synchronized reset. At SS the three outputs fall at most 400 ps after
``rst_n`` falls, pin to pin, so no stream port takes a transfer at a ``clk``
edge that comes that long after the assertion, plus the parent's own delay
from the pins, or later. They and the synchronizer's two flops are the only
flops with an asynchronous clear. Every other compute flip-flop that holds control state resets
synchronously while the synchronized reset is low, and every root clock gate
is held open while it is low. Data registers (input port flops, queue and
hand-over words, pipeline data, result words, snapshot and held words) have
no reset, and nothing reads them before a control flop marks them valid. A
``load_tvalid`` seen while in reset starts no load in the first cycle after
the release. The start rule first acts in the second cycle after the
release, so a ``load_tvalid`` held through the reset starts a load with beat
0 in the third. ``hresetn`` is
synchronous to ``hclk`` and resets the fabric flip-flops directly, without a
synchronizer, so a transfer in the first cycle after it ends is taken.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - Minimum length
   * - ``rst_n`` alone
     - Lanes, arbiter, loader, dispatcher, collector and counters restart.
       Queries in flight are lost, the tile is invalid and the counters are
       zero. The stream ports hold ready and valid low from the assertion of
       ``rst_n`` until the synchronized reset has released their logic, and
       ``query_tready`` stays low until the configuration sent again after
       the reset has landed. The registers keep their values.
     - 4 ``hclk`` periods and 8 ``clk`` periods (8.9 ns at the nominal
       clocks)
   * - ``hresetn`` alone
     - Registers return to their reset values, which are then sent to the
       compute side. A snapshot in progress is abandoned. Queries and loads go
       on with the active configuration until the new one lands.
     - 2 ``hclk`` periods
   * - Both
     - As both of the above
     - As ``rst_n``

The ``rst_n`` length covers the synchronizer, the root gate's enable
flip-flop and one gated edge (3 ``clk`` periods), and the fabric side's
synchronizer and the edge on which it drops a configuration request (3
``hclk`` periods), with one period of margin on each clock.

Floorplan
---------

The block keeps the outline and pins of release 1.2, because the parent
already holds its LEF view: a die of 194.4 x 129.6 um, a core 1.08 um inside
it, queries and results on the west edge, loads on the north edge, and the
AHB, scan, clock and reset pins on the south edge. flow/floorplan.py reads
the die and every pin from that view and derives the rest from the macro LEFs
and the synthesized area. The coordinates below are those it gives for the
1.2 RTL, in um from the die's lower left corner.

Data flows from north to south. The point banks form one row along the north
edge, the arbiter stands under the middle of that row, and the lanes fill the
core below it, with the node banks among them. Queries enter in the
north-west corner, where the dispatcher sits, and reach every lane. The
lanes' point requests go north to the arbiter, and the grants and point words
come back south through the point crossbar. Results go west to the output
register beside the result pins. Loads enter on the north, over the pin
channels of banks 4 to 7, and the loader writes the banks from just under
the row.

.. list-table:: Macros (point banks are ``fakeram_256x64``, node banks
   ``fakeram7_64x28``)
   :header-rows: 1

   * - Macro
     - Lower left corner
     - Orientation
     - Pin edge faces
   * - Point banks 0, 2, 4, 6
     - (16.360, 86.496), (59.466, 86.496), (102.572, 86.496),
       (148.000, 86.496)
     - MY
     - east, into the pair's channel
   * - Point banks 1, 3, 5, 7
     - (42.746, 86.496), (85.852, 86.496), (131.280, 86.496),
       (176.600, 86.496)
     - R0
     - west, into the pair's channel
   * - Node banks 0, 1
     - (83.743, 31.584), (83.743, 23.568)
     - MY
     - east, into the node gap
   * - Node banks 2, 3
     - (109.067, 31.584), (109.067, 23.568)
     - R0
     - west, into the node gap

A point bank has its 139 signal pins on one long edge, on M4. Two banks share
a pin channel, and neighbouring pairs abut at their edges without pins. The
row is 176.96 um wide and flush with the core's east edge. Its top edge sits
0.024 um (half an M4 track) below the core edge, so that every macro pin
lands on a track. Every macro has a 1 um halo. The load control pins lie
over bank 4.

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - Place
     - Width
     - Why
   * - Pin channels 0 and 1
     - x 33.080 and 76.186, y 86.5 to 128.5
     - 9.666 um
     - 278 bank pins leave on M3, M5 and M7 at 45% of their tracks
   * - Pin channels 2 and 3
     - x 119.292 and 164.720, y 86.5 to 128.5
     - 11.988 and 11.880 um
     - the same, with the 67 and 64 load pins over the pair
   * - Bank band
     - under the row, y 69.3 to 85.5
     - 16.2 um
     - 408 buses that run along the row to every channel (128 loader
       write data, 74 inputs shared by the bank wrappers, 122 node bank
       writes and 84 root nodes) at 70% of the M4 and M6 tracks
   * - Node gap
     - x 99.37 to 108.07, y 23.6 to 37.6
     - 10.694 um with halos
     - 250 nets through each mouth (node words of the eight lanes and the
       banks' controls) at 45% of the vertical tracks

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Units
     - Box
     - Use
   * - West corner
     - dispatcher
     - x 1.08 to 15.36, y 85.5 to 128.5
     - fence at 30%, beside the query pins
   * - South strip
     - registers, counters, crossings, synchronizers, reset synchronizer
     - x 1.08 to 90.50, y 1.08 to 9.45
     - fence at 63%, under the AHB and scan pins
   * - Arbiter
     - arbiter
     - x 99.18 to 108.26, y 60.1 to 69.3
     - square fence at 62%, under the middle of the four pin channels and
       just below the bank band, open on every side
   * - Node gap
     - node crossbar, node bank wrappers
     - x 99.37 to 108.07, y 23.6 to 37.6
     - fence at 26%, so that the banks' pins end inside it
   * - Open rows
     - lanes, point crossbar, loader, result collector, top-level cells
     - the rest of the core below the row
     - no fence, 67% by synthesized area with scan flops

Utilizations count the scan flops that replace the synthesized ones. The
node stacks stand half way between the arbiter and the south edge, among the
lanes' descent units, and not beside the arbiter. There, the arbiter, the
node banks and the point crossbar's wires met in one column under the middle
of the row that overflowed. The lanes, the point crossbar, the loader and
the result collector are not fenced. The point crossbar and the result
collector are AND-OR trees over the eight lanes, and the placer draws each
lane's gates toward that lane. With the collector fenced in a strip along the
west edge, its 2,048 input wires crossed the whole lane field. The lanes have
14,800 um2 of open rows to share with the other unfenced units. In the
floorplan of releases 1.1 and 1.2 the lanes alone filled the west part's rows
to 78% by synthesized area, and a quarter of their cells spilled into the
channel between the macro rows.

The retry loop (a scanner's request, the arbiter, the grant and the next
request, in one cycle) was held in releases 1.1 and 1.2 by keeping every
scanner's request flops within 100 um of the arbiter. The lanes now stand on
every side of the arbiter, so a request from one lane can decide the next
request of a lane on the far side, and that distance no longer bounds the
loop. The floorplan check holds the loop's slack at placement to at least
20 ps instead, and reports the farthest request flop.

Signals use M2 to M7, and M8 and M9 carry only power. The macros block M1 to
M4 only, so wires may cross the row on M5 to M7. The long buses take the
router's choice of layer. The grid keeps its rails on M1 and M2, straps on
M5 and M6 at a 5.4 um pitch, M7 risers and the M8 and M9 mesh of release
1.2, so that the supply pins of the LEF view do not move. Two things changed
in it. Every M5 strap keeps its via stacks to every second rail of its net
only, all over the core but at the macros, staggered so that every rail is
fed, because each stack blocks M2 to M4 tracks. The VDD and VSS straps on M5
stand half a pitch apart, so that the two nets' stacks fall in different
columns of the global route's grid. Each node bank keeps its own finer
straps on M5 to M7.

Speed grade at 1.5 GHz
----------------------

The block has two ratings on one layout. The 1.5 GHz grade runs ``clk`` at
666.7 ps and the 1.35 GHz rating at 740.7 ps. The function, the ports in
every cycle, ``INFO`` (0x1408), the outline, the pins and the LEF are the
same at both. Uncertainty (22 ps setup, 8 ps hold), the 5% derate on cells and
nets, the derates of the typical-only SRAM views (SRAM corners), the port budgets in
absolute time, ``hclk`` at 450 MHz and the 200 MHz shift mode do not change
with the rating. The two ratings have their own functional constraints
(``constraints/func.sdc`` and ``constraints/func_1500.sdc``), sign-off
configurations and bench cases, and the flow builds the layout with the
1.5 GHz constraints.

Budgets
~~~~~~~

A port budget is counted from the mean clock arrival at the registers, so
the time left inside the block is the period less the budget and the setup
uncertainty. The 5% late derate then takes one part in 21 of the path, and
the early derate on the capturing clock (about 240 ps of latency at SS) about
12 ps more. The time inside includes the capturing flop's setup for an input
and the launching flop's clock-to-output for an output.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.35 GHz
     - 1.5 GHz
   * - Query stream, 300 ps: inside, and path delay after OCV
     - 418.7 ps, about 387 ps
     - 344.7 ps, about 317 ps
   * - Result stream, 330 ps
     - 388.7 ps, about 359 ps
     - 314.7 ps, about 288 ps
   * - Load stream, 370 ps
     - 348.7 ps, about 320 ps
     - 274.7 ps, about 250 ps
   * - AHB-Lite, 1,000 ps on ``hclk``
     - 1,200 ps, about 1,131 ps
     - as at 1.35 GHz
   * - Root clock gate enable, from its flop on the free clock
     - 435 to 490 ps
     - 365 to 420 ps
   * - Unit clock gate enable from ``result_tready``
     - about 300 ps
     - about 225 ps
   * - Node bank read, access as timed (318.3 ps) in the period
     - 43.0%
     - 47.7%
   * - Reset and crossing bounds (``set_max_delay``)
     - 740.7 ps
     - 666.7 ps
   * - ``rst_n`` minimum length
     - 8.9 ns
     - 8.9 ns

A root gate sits near the clock root, and its clock arrives 105 to 200 ps
before the registers' (87 to 110 ps against 215 to 288 ps at SS in the
routed build of the unchanged RTL at 666.7 ps). Its enable flop launches at
the registers' arrival, and the gate's setup at SS is 53 to 61 ps, against 13
to 36 ps at a flop. A root gate's enable therefore has 150 to 240 ps less
than a flop's D pin, which still leaves the single wire behind the enable
flop more than enough. A gate that synthesis infers for a register's enable sits
beside its registers, so its clock arrives 10 to 30 ps before theirs and its
enable has about 60 ps less than a D pin. The collector's output register has
37 such gates, whose enable is the move term formed from ``result_tready``,
so they get the result stream's time less 60 ps and the buffering of the
move term.

The node bank read is timed with the macro's typical access time of 218 ps
and the late derate of 1.46 (SRAM corners), 318.3 ps, 47.7% of the 1.5 GHz
period. The word must be compared in the cycle in which it arrives
(Descent), so the read cannot be pipelined without moving the result port's
cycles. The grade keeps 30 ps of setup on this read at SS, and 20 ps on
every other path in ``func``. A read path with slack ``S`` at 1.5 GHz loses
that margin when the access as timed exceeds ``318.3 + S - 30`` ps, which is
a Liberty access time of ``218 + (S - 30) / 1.46`` ps under the derate, or
an SS access of ``(288.3 + S) / 1.05`` ps under the 5% derate of a real SS
view. It fails outright at ``218 + S / 1.46`` and ``(318.3 + S) / 1.05`` ps.
At 1.35 GHz the same path has 74 ps more. The run records give the figures
of the signed-off layout.

SRAM corners
~~~~~~~~~~~~

The SRAM macros have one typical Liberty view for every corner, so the
constraints scale it by the kit's own corner spread. For each delay table of
the kit's LVT cells, ``scripts/corner_spread.py`` takes the median ratio of
its entries at SS, or at FF, to the same entries at TT. The median of those
ratios is 1.393 at SS and 0.758 at FF. With the 5% on-chip variation of the
cells on top, the macros' delays take 1.46 late and 0.72 early, and their
setup times 1.46 late. Their hold times keep the typical view's 50 ps, the
larger. A timing session of the flow holds SS and FF together, so both
derates apply at every corner: setup binds at SS and hold at FF, and on the
other side each corner is timed slower than the spread would give.

.. list-table::
   :header-rows: 1

   * - Kit cells
     - SS / TT, median (10th to 90th percentile)
     - FF / TT, median (10th to 90th percentile)
   * - LVT, the block's main flavour
     - 1.393 (1.335 to 1.452)
     - 0.758 (0.727 to 0.782)
   * - SLVT
     - 1.354 (1.304 to 1.416)
     - 0.784 (0.750 to 0.810)
   * - RVT
     - 1.448 (1.373 to 1.489)
     - 0.731 (0.705 to 0.753)
   * - SRAM flavour
     - 1.522 (1.424 to 1.559)
     - 0.703 (0.685 to 0.730)

The kit's SRAM-flavour cells spread more than the LVT cells. A macro that
slowed like them at SS (1.60 with the 5%) would time the node bank read
31 ps later than the derate does. Every figure that rests on the SRAM views
is an estimate.

The bounds that follow the period are the reset's and the crossings'
``set_max_delay`` of one compute period. The minimum length of ``rst_n`` is
four ``hclk`` periods and eight ``clk`` periods (Resets), and the four
``hclk`` periods decide it at both ratings. Cycle counts in the crossings
and the counters do not change.

Static IR drop is limited to 3% per rail over the block and the parent
together. Both drops rise with the clock rate, by 1.5 / 1.35 = 1.11 at the
same activity, so the split is set once, at 1.5 GHz. The block's share is its
drop at the 1.5 GHz workload power, with the banks at 3.34 mW and 1.12 mW,
and the parent gets 3% less that share with its own 1.5 GHz currents. At
1.35 GHz both drops are lower, and the total stays under about 2.7%. The
integration notes give the split and the block's drop at both ratings.

Other targets of the grade are held as at 1.35 GHz. SLVT is at most 35% of
the cells (the project's own count on the final netlist), the outline, pins
and pin order are those of release 1.3 (sign-off's frozen check), and the LEF
is written from the routed database and compared byte for byte with the
committed view of the release before. Routing overflow was to be no worse
than at 1.35 GHz, 49 tracks at the route stage's first global route and 17
when detailed routing starts, with no violation left by the router. Release
1.5 reached 106 and 20 tracks, and later releases keep within those. The three
power reports at TT come from the grade's own cases at 666.7 ps, and idle
and two-lane power are judged against the 1.5 GHz workload.

Changes for the grade
~~~~~~~~~~~~~~~~~~~~~

The survey of the paths at 1.5 GHz (run records, Paths at 1.5 GHz) took the
unchanged RTL through the clock tree stage. The routed build of the same RTL
at 666.7 ps (run records, Release 1.5, Baseline) then met with +27.51 ps at
SS on extracted wires, with the node bank read worst (+27.51 ps), then the
result port (+33.93 ps), the descent (+34.76 ps), the distance pipeline
(+34.92 ps) and the descent's clock-gate enables (+36.31 ps). Each change
below keeps every register's next state in every cycle, unless it says
otherwise. An equivalence run with every register matched proves the RTL
equal to the revision 1.4 RTL of commit d87c579.

The routed builds decided what was kept (run records, Release 1.5). The
node banks' earlier clock is kept. The scanner's change was proved equal to
the revision 1.4 RTL and built from three synthesis seeds to the clock tree
stage, where the take's path ended 8 to 31 ps worse after the stage's repair
in every seed, because synthesis does not keep the AND-OR form. Routed, each
build with it ended 21 to 25 ps worse than the same flow without it. The
result port keeps more than 40 ps without it, so the scanner is unchanged.
The tree stage's 30 ps margin raised the routing overflow to twice the bound
and is not kept. The collector keeps its inferred gates.

.. list-table::
   :header-rows: 1

   * - Change
     - Path that calls for it
     - Expected gain
   * - Scanner: ``open_queries`` prepared for the four combinations of the
       grant and the take, and each bit formed as one AND-OR level in which
       ``point_gnt`` and ``result_take`` are single terms, so that neither
       late input passes two selects
     - ``result_tready`` to ``open_queries``: -15.90 ps before the tree's
       repair in the survey, +33.93 ps routed. 86 ps of logic follow the take
       into the lane. The grant reaches the same flops at about the same
       time (survey, arbiter grant +26.65 ps), so it must not lose a select
     - About 35 ps on the result port (the survey's estimate), with the
       grant paths into ``open_queries`` no worse, timed at the tree stage
       before the change lands
   * - Collector's output register: a hold multiplexer on the move term in
       place of its 37 inferred gates, behind the collector's root gate, is
       measured in a trial build against the gates. The gates stay unless
       the trial gains slack without losing power
     - ``result_tready`` to ``u_results.clockgate$_4``: -89.57 ps before the
       tree's repair in the survey. Routed at 666.7 ps, these enables are no
       longer among the worst paths (above +36 ps)
     - The multiplexer would gain up to 45 ps on the enables, but it loads
       the move term with 256 selects, puts a select before the
       ``result_tdata[46]`` flag's D pin (+35.27 ps in the survey), and
       clocks the 256 flops in every cycle in which the collector's root
       gate is open, which raises the two-lane ratio by about two points
   * - Collector and dispatcher counters: none. ``queued``, ``head`` and
       ``older`` already select at the flop between prepared values on the
       move term, and the dispatcher's flight count selects between
       ``flight_added`` and ``flight_added - 1`` on ``result_taken``
     - Survey, result port class
     - None needed
   * - Clock tree: the two node banks of each stack share one leaf buffer,
       moved up to the net that drives their branch buffer (the arbiter
       gate's output), so the banks are clocked one buffer earlier. The
       branch keeps its other loads, and no clock wire crosses the gap
       between the stacks
     - Node bank read +27.51 ps routed. The bank is clocked about 30 ps after
       the descent's flops (arrival 269 ps against about 240 ps). Node bank
       address paths have +75.24 ps
     - About 25 ps on the node bank read, paid by the node bank address paths
       (+75 to about +50 ps). The earlier clock also adds hold margin at
       the banks' inputs
   * - Descent compare: none. The three dimensions are already compared at
       once and the word's dimension selects the result, and 15 of the 16
       cells of the worst read path are SLVT
     - Node bank read
     - None in RTL
   * - Timing repair: the tree stage's setup repair asks for 30 ps in hand
     - Survey trials: +24.75 ps at 24.2% SLVT with 40 ps asked
     - 5 to 15 ps on the distance pipeline and the descent, within the 35%
       SLVT bound, if routing overflow does not grow
   * - Floorplan: none. The collector's output register already sits by
       the west pins (its flops at x 17.5 um on average) and the
       dispatcher's flight count at x 11 um. The take reaches all eight
       lanes across the lane field, which placement cannot shorten
     - Result port, survey picture
     - None
   * - Constraints: the clock period and the reset and crossing bounds at
       666.7 ps in ``constraints/func_1500.sdc``, nothing else
     - Budgets above
     - None

Power recovery
--------------

Release 1.6 lowers the standard-cell power of the layout at both ratings. The
function, every port cycle, every register's value, the outline, the pins
and the LEF stay those of release 1.5. The aims are 10% below release 1.5 on
sign-off's workload (35.5 mW at 1.35 GHz and 39.4 mW at 1.5 GHz) and on the
project's own workload run (38.88 and 43.15 mW), with the idle and two-lane
runs no higher than in release 1.5 (2.36 and 13.90 mW, 2.56 and 15.38 mW).
Setup at SS keeps 30 ps at 1.35 GHz and 20 ps at 1.5 GHz, the node bank
read keeps 30 ps at 1.5 GHz, hold stays positive at FF, and the routing
overflow stays within release 1.5's 106 and 20 tracks.

The breakdown of release 1.5 (run records, Release 1.6) puts 59% of the
workload's standard-cell power into the clock network. Two findings in it
call for the first two changes below, and the third pays for the first one's
routing. Each change was judged on routed trial builds with the project's
own power runs, and the three together on sign-off's timing and power.

.. list-table::
   :header-rows: 1

   * - Change
     - Figure that calls for it
     - Gain, own workload at 1.35 GHz
     - Cost
   * - Synthesis puts the registers of one enable behind one gate, up to 64
       registers, in place of one gate for every six or seven. The tree
       builder buffers the clock behind each gate.
     - 2,117 gates for 400 enables draw 5.5 mW (6.1 mW at 1.5 GHz). The
       1,176 gates of the lanes' descent, top-four and control registers
       open in 7 to 20% of the cycles and switch in every cycle.
     - 3.1 mW alone. The final netlist holds 414 gates, 22 of them from the
       RTL, which draw 2.4 mW.
     - A gate sits a buffer or two higher in the tree, so its enable has less
       time: the flow's final setup slack fell from 34.9 to 29.0 ps in the
       trial. 507 fewer cells, 11,182 against 11,504 um2, and 1,035 hold
       buffers against 1,391.
   * - The scanner's candidate copies load behind a gate of their own, which
       ``just_started`` opens. The gate also opens for scan shift, and not in
       reset, since the copies have no reset.
     - 94 registers in each lane are clocked in every cycle of the lane and
       0.6% of their bits change. Their clock pins draw 0.73 mW at 1.35 GHz.
     - 2.3 mW on top of the first: 0.9 mW in the registers' clock pins,
       1.0 mW in the clock buffers that fed them and 0.4 mW in the gates,
       logic and registers' data.
     - One gate in each lane, whose enable is a register output. The
       registers and their next states stay. The flow's final setup slack
       fell to 23.5 ps in the trial.
   * - The clock tree puts its non-default rule (double width and spacing)
       on the root nets alone.
     - The gates of the first change add tree levels. With the rule on half
       the levels, 63 clock nets took double spacing through the congested
       column between the arbiter, the node crossbar and the lanes (34 in
       release 1.5), and the trial overflowed by 56 and 23 tracks.
     - None. The overflow fell to 39 and 11 tracks.
     - The flow's final setup slack was 21.9 ps and hold 2.1 ps on the flow's
       extraction. 75,768 cells in 11,114 um2, with 903 hold buffers.

In release 1.6, with all three, the trial's sign-off timing and power met every aim:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.35 GHz
     - 1.5 GHz
   * - Sign-off's workload, standard cells
     - 34.5 mW (-12.5%)
     - 38.3 mW (-12.5%)
   * - Own workload, idle and two-lane runs
     - 37.9, 1.7 and 11.8 mW
     - 42.1 and 1.9 mW, two lanes not yet run
   * - Setup at SS and hold at FF (sign-off)
     - +104.8 ps and +0.9 ps
     - +30.8 ps and +0.9 ps
   * - Node bank read (survey on sign-off's parasitics)
     - not judged
     - +30.3 ps
   * - SLVT share
     - 23.0%
     - the same layout

The proofs and checks of the changes are these. ``make equiv`` proves the
final netlist equal to the RTL, which covers the gates that synthesis
places. ``make equiv-rtl`` proved the RTL of release 1.6 (69f6d0d) equal to
the revision 1.4 RTL register by register, reading a library clock gate as
the enable of its registers, with ``scan_en`` held low, since the scanner's
new gate opens for scan shift where the old enable did not. Release 1.7
changes the stream port clears and the STATUS read on purpose, so the proof
runs at 69f6d0d. A bench of its own counts the
copies' clock edges against the gate's enable in every lane, and two faults,
one that removes the gate and one that leaves it open a cycle late, each
fail it. The scan shift simulation through every chain covers the gate's
test enable on the final netlist.

Other changes were weighed and left out.

- **Gates of up to 1,024 registers.** A trial saved 0.3 mW more than gates
  of 64. The collector's output gate then drives all 256 bits of the result
  register from the root of its own tree, and its enable comes from
  ``result_tready``, which arrives 330 ps into the cycle. That path missed by
  78 ps at the tree stage in one build and kept 12.4 ps in another.
- **Slower clock edges at the leaves.** The tree aims at 33 ps at the
  registers. An aim of 45 or 60 ps saved another 0.3 or 0.6 mW on top of the
  first two changes, and the flow's final setup slack fell by 11 or 5 ps.
- **The counters.** Their 256 bits are clocked whenever the query port is
  open, which is 0.5 of the idle run's 1.7 mW. Synthesis left them without
  a gate even with an enable written for each counter (a trial synthesis),
  so a gate would have to stand in the RTL for each counter, and the idle
  run already meets its aim.
- **The distance pipeline's ID and address in a ring of five entries**, in
  place of five pipeline stages. About 0.9 mW by the clock pins, but the
  top-four's tie compare would read the address through a five-way select,
  and the registers of the pipeline's tail would all change.
- **Threshold voltage.** Leakage is 0.21 mW at TT, so swapping cells to LVT
  saves at most that.

RTL freeze
----------

The RTL is frozen at commit d4ca3f3, after the first whole sign-off run and
the review cases. From the freeze on, coverage runs on every landing, and an
RTL change needs a reason from a sign-off report, a review finding or a
failing test, recorded in the run records.

Revision 1.2 changes the RTL once, for a change request from the host's
side: the lane field of the result word and the revision in ``INFO``
(Result collector). The run records give the request and the commit.

Revision 1.4 changes the function once more, for a change request from the
result router's side: the approximate flag in bit 46 of the result word and
the revision in ``INFO`` (Result collector). It was released first as a
metal-only ECO on the 1.3 layout, whose base layers the parent had frozen,
with the RTL change kept as a patch. The change now stands in the RTL
itself, which the flow builds from scratch in the 1.3 floorplan. The run
records give the request, the commits and the ECO's gate-level plan.

Release 1.6 changes the RTL for a finding of the power breakdown: the
scanner's candidate copies load behind a gate of their own (Power recovery).
No port cycle changes, and the registers and their next states stay those of
revision 1.4.

Revision history
----------------

.. list-table::
   :header-rows: 1

   * - Revision
     - ``INFO`` bits 15:8
     - Change
   * - 1.0
     - 0x00
     - First release
   * - 1.1
     - 0x00
     - Layout only: fewer hold buffers and less routing overflow
   * - 1.2
     - 0x12
     - Serving lane in result bits 45:42, revision in ``INFO``, spare cells.
       Released as an ECO on the 1.1 layout
   * - 1.3
     - 0x12
     - Layout only: the floorplan of the Floorplan section, built from the
       RTL
   * - 1.4
     - 0x14
     - Approximate flag in result bit 46. Released as a metal-only ECO on the
       1.3 layout (bit 46 from a spare flop, ``INFO`` bits 9 and 10 from
       spare ties). In the RTL since, where the output register's own bit
       46 holds the flag
   * - 1.5
     - 0x14
     - Layout only: a 1.5 GHz grade beside the 1.35 GHz rating, on one layout
   * - 1.6
     - 0x14
     - Power: wider clock gates from synthesis and a gate for the scanner's
       candidate copies, with the same registers and port cycles
