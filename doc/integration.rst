Integration notes
=================

Bachata-KNN is delivered as one hard macro, ``bachata_knn``, 194.4 um wide and
129.6 um high, and the accelerator places four copies of it. Every copy uses
the same GDS, LEF and Liberty. This page gives what the parent level must
provide and what it can rely on.

This page describes release 1.7. It is the layout that the flow builds from
the revision 1.4 function, with the reset and ``STATUS`` mends of release
1.7, in the release 1.3 floorplan. It is signed off at 1.35 GHz; at 1.5 GHz
it misses its setup goal by 0.9 ps and is not signed off in this release.
The outline, the pins, their order and shapes, and the LEF are those of
releases 1.3 to 1.6 byte for byte. The cells, the timing views, the
netlists, the parasitics and the GDS are new. The figures below come from
the whole sign-off runs of both ratings (run records, Release 1.7). The
tables are generated from the routed database by ``make handoff`` and are
written again whenever the layout changes.

Release 1.7
-----------

A parent that holds release 1.6 can place release 1.7 without a change to
its floorplan, pin plan or LEF. What changes for the host and what the
parent must check again:

- Reset. ``query_tready``, ``load_tready`` and ``result_tvalid`` fall at
  most 400 ps after ``rst_n`` falls at the pin (SS; 307.7, 363.9 and
  334.7 ps in this layout), where they fell at the next ``clk`` edge, so no
  transfer is taken at a later edge (`Reset and start-up`_).
- ``STATUS``. A read right after a configuration or ``SNAPSHOT`` write
  shows bit 4 or bit 5 set, where it read 0.
- Timing views. The SRAM paths are timed with the kit's corner spread (1.46
  late, 0.72 early) in place of 1.10 and 0.90, and the views are new. The
  registers' mean ``clk`` arrival at SS is 272 ps, against 265 ps in
  release 1.6, and the banks' 253 ps (Clocks). The budgets are unchanged
  (Port timing).
- Rating. The 1.5 GHz rating has +19.1 ps of setup at SS against its goal
  of 20 ps, and its node bank read +23.3 ps against 30 ps, so a parent that
  runs the block at 1.5 GHz does so outside its sign-off.
- IR drop. The block's share at 1.5 GHz is 1.52% on VDD and 1.58% on VSS
  (Power).

Release 1.6
-----------

Release 1.6 lowers the block's standard-cell power by 12.5% at both ratings
and changes nothing for the host. A parent that holds release 1.5 can place
it without a change to its floorplan, pin plan or LEF. What the parent must
check again:

- Clock arrivals. The registers' mean ``clk`` arrival at SS is 265 ps,
  against 254 ps in release 1.5, and the banks' 250 ps (Clocks).
- Port timing. The Liberty views are new. The budgets are unchanged
  (Port timing).
- IR drop. The block's drop on ``VSS`` at 1.5 GHz rose from 1.58% to 1.59%,
  though its power fell, because the drop peaks at a node bank, whose assumed
  power is unchanged. The parent's share of ``VSS`` is therefore 9.8 mV
  (1.40%) in place of 9.9 mV (Power). ``VDD`` keeps its split.
- Power. The three runs are given at both ratings (Power).

Release 1.5
-----------

Nothing changes for the host, and a parent that holds release 1.4 can place
release 1.5 without a change to its floorplan, pin plan or LEF. What the
parent must check again before it does:

- Clock arrivals. The registers' mean ``clk`` arrival at SS is 254 ps, and
  the node banks are clocked one buffer earlier than the other macros
  (Clocks). The parent balances its tree against the new table and views.
- Port timing. The budgets are unchanged in absolute time, so at 1.5 GHz the
  block keeps 74 ps less of each ``clk`` period (Port timing). The parent's
  paths must meet the same budgets at either rating.
- Bank power. The SRAMs are assumed at 3.34 mW for each point bank and
  1.12 mW for each node bank at 1.5 GHz, against 3.0 and 1.0 mW at 1.35 GHz.
- IR drop. The split with the parent is set at 1.5 GHz (Power), and the
  parent must run its own drop with four copies at its 1.5 GHz currents.
- Power. The three runs are given at both ratings (Power).

Revision 1.4
------------

Two things change for the host:

- ``result_tdata[46]`` is the approximate flag. It is high when the query's
  elided count in ``result_tdata[28:24]`` is not zero, so a result router can
  tell exact answers from approximate ones on one bit. It is bit 46 of the
  result collector's output register, and keeps that register's
  clock-to-output timing like every other result bit.
- ``INFO`` reads 0x1408 (revision 0x14).

In release 1.4, the flag came from spare cells next to the 1.3 output
register, the revision bits 9 and 10 from spare ties, and the old ties and
the old bit-46 flop stayed in place with their outputs open. In the layout
built from the RTL, none of that remains. Every spare cell is unused, and
``eco/spare_cells.csv`` gives their places, which are not those of release
1.4. The clock arrivals and the ports' timing are new, so the parent's
clock balancing and budgets must be checked against the new timing views
and the clock table below before this layout replaces release 1.4.

Revision 1.3
------------

Nothing changes for the host: the RTL, the ports, the registers and the
``INFO`` word (0x1208) are those of revision 1.2. Inside the block:

- The point banks stand in one row along the north edge, the arbiter under
  its middle, and the node banks half way down among the lanes
  (specification, Floorplan). The parent sees no change at the block's edge.
- The clock arrivals at the registers and the ports' timing are new, so the
  parent's clock balancing and its budgets must be checked again against the
  new timing views and the clock table below.
- 36 groups of spare cells, of the same mix as in 1.2, stand on a 9 x 6 grid
  over the standard-cell rows of the new floorplan. ``eco/spare_cells.csv``
  gives every spare cell with its place.

Revision 1.2
------------

Two things changed for the host in revision 1.2, and one for a later fix.

- ``result_tdata[45:42]`` carry the index of the lane that served the query.
  They come from the result collector's output register, like every other
  result bit, and keep its clock-to-output timing. With eight lanes
  ``result_tdata[45]`` stays low.
- ``INFO`` reads 0x1208: the number of lanes in bits 7:0 and the revision in
  bits 15:8, major in 15:12 and minor in 11:8. Each revision bit comes from a
  tie cell of its own (``u_regs.g_revision[b]``), so that a metal-only change
  can move it to a tie of the other value.
- Spare cell groups, each with two NAND2, two NOR2, two inverters, an AOI22,
  a buffer, a scan flop and a high and a low tie. Their inputs are on the
  group's low tie and their outputs are open, and each spare flop is clocked
  by the nearest gated clock, for a metal-only fix at the parent's stage.

Views
-----

``make signoff`` first runs ``make views``, which writes the abstract and
the timing views, and the sign-off run then checks that the copies committed
in ``views/`` equal them. ``make handoff``, run after ``make signoff``,
writes the rest into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``bachata_knn.gds``
     - Layout with the filler and tap cells. The SRAMs are empty cells under
       their LEF names, because the PDK has no layout for them. No metal fill
       is inserted.
   * - ``bachata_knn.lef``
     - Abstract: size, every signal pin with its layer and shape, ``VDD`` and
       ``VSS`` pins on the M9 straps, and blockages over the whole block on
       M1 to M8. M9 carries only the supply pins.
   * - ``bachata_knn_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing views of the functional mode at SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C): setup and hold of the inputs, clock to
       output, clock insertion delay, minimum period and pulse width, and pin
       capacitance
   * - ``bachata_knn.v``
     - Signed-off netlist, without fill and taps
   * - ``bachata_knn_physical.v``
     - The same netlist with fill, taps and supply connections, for LVS at
       the parent
   * - ``bachata_knn.spef``
     - Parasitics of the routed block. The PDK has one set of extraction
       rules, so there is one extraction corner, and this file serves every
       timing corner.
   * - ``bachata_knn_func_1500.sdc``, ``bachata_knn_func.sdc``,
       ``bachata_knn_shift.sdc``
     - Constraints of the functional mode at 1.5 GHz and at 1.35 GHz, and of
       the scan shift mode, with the port budgets resolved against their
       reference registers
   * - ``bachata_knn_power_*.rpt``
     - Power of the workload, idle and two-lane runs at TT at 1.35 GHz, the
       same with ``_1500`` at 1.5 GHz, and their ratios
       (``bachata_knn_power_summary.rpt``, ``_summary_1500.rpt``)
   * - ``bachata_knn_pins.csv``, ``bachata_knn_clocks_*.csv``
     - Every pin with its edge, layer and centre, and the clock arrivals of
       each corner

Each timing view is written in a session with its corner alone, from the
1.35 GHz functional constraints without the driving cells. The arcs do not
depend on the period, so the same views serve both ratings. The arcs are therefore
indexed by the slew that the parent actually drives. The views were written
with the block's own derates in force (5% on cells and wires, and on the
SRAMs the kit's corner spread with that 5%: 1.46 late and 0.72 early), so the
parent should not derate the block's arcs again. Every figure
that rests on the SRAM models is an estimate, because their Liberty has one
typical view for all corners.

The timing views describe the functional mode only. Scan shift timing is in
``bachata_knn_shift.sdc`` and the netlist. ``scan_en`` and ``test_mode`` are
held low in the functional mode and have no arcs. ``rst_n`` has no arcs
either, as described under `Reset and start-up`_. The timing model turns the
bound on its assertion into setup checks against ``clk`` and ``hclk``, which
would ask the parent to time an asynchronous input, so the make target
removes them and leaves a note in the pin's group. ``clk`` and ``hclk`` are
asynchronous to each other, and every crossing between them lies inside the
block, so no arc relates the two clocks.

Pins
----

Every output is driven by a flip-flop, through at most an inverter and the
port buffer. Every input goes to a flip-flop through the port buffer and hold
buffers, except the following, which feed next-state logic and clock gate
enables directly and are therefore timed with logic inside the block:

- ``result_tready``, which reaches the result collector's clock gates and
  next-state logic
- the AHB-Lite address phase (``ahb_hsel``, ``ahb_haddr[11:2]``,
  ``ahb_htrans[1]``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``)
- ``hresetn``, which resets the fabric registers synchronously

``rst_n`` goes to the clear pins of the reset synchronizer's two flip-flops
and, through one gate, of the flip-flops of ``query_tready``, ``load_tready``
and ``result_tvalid`` (`Reset and start-up`_).

``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:8]`` are not read,
and ``ahb_hresp`` is constant 0. The table lists each port by edge, with its
layers and the centre coordinates of its pins from the block's lower left
corner. The per-bit list is ``bachata_knn_pins.csv``.

.. include:: pins.rst

Clocks
------

The parent balances its clock tree against the mean arrival at the block's
registers, because the port budgets are counted from it (`Port timing`_).
The table gives the arrival of the rising edge at the register clock pins and
at the SRAM clock pins, from the clock port, at each corner. It is computed on
the extracted wires with a BUFx4 driving the clock port and without
on-chip-variation derates. The Liberty views give the same insertion delay as
a function of the input slew (``min_clock_tree_path`` and
``max_clock_tree_path``).

The four node banks are clocked one buffer earlier than the point banks, to
give their read into the lanes more of the period (specification, Speed grade
at 1.5 GHz). They are the earliest SRAM arrivals in the table.

.. include:: clocks.rst

Port timing
-----------

The block assumes that every input is driven by ``BUFx4_ASAP7_75t_L`` and
that every output sees 4 fF. Each interface has an input and output delay on
its clock, counted from the mean clock arrival at the block's registers. The
maximum is the budget below and the minimum is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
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
   * - ``scan_*`` (functional mode)
     - ``clk``, ``hclk`` for chain 15
     - 150 ps
   * - every port in scan shift
     - ``clk`` or ``hclk`` at 200 MHz
     - 1,000 ps

For an input, the parent's launch register, buffers and wires may take up to
the budget after the clock edge at the block's mean register arrival, and the
input must not change before that edge. For example, a query word launched
at the parent has 300 ps from that edge to reach ``query_tdata``, and the
block keeps the remaining 366.7 ps of the ``clk`` period at 1.5 GHz, or
440.7 ps at 1.35 GHz, less the 22 ps of setup uncertainty. For an output, the parent's path from the pin to its
capture register, setup included, may take up to the budget. Both clocks have
22 ps of setup and 8 ps of hold uncertainty. The budgets are among the
locked limits of the sign-off configuration.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its mesh on M8
and M9 carries only supply, in 1.6 um straps at a 5.4 um pitch for each rail,
and the M9 straps are the supply pins. The parent connects them from its
bumps. The mesh was designed for a bump grid of 21.6 um pitch with VDD and
VSS alternating as on a checkerboard, and 12 um pads. The bumps over an
instance stand 10.8 um inside its edges, so the block carries 9 by 6 bumps,
27 of each rail. Counting columns ``i`` from the west and rows ``j`` from the
south, the bump at (10.8 + 21.6 ``i``, 10.8 + 21.6 ``j``) um is VDD where
``i + j`` is even, so the block's lower left bump site must hold a VDD bump.
The M9 straps run north to south, and under each pad lie four of them, one
of each rail at 1.35 um and one at 4.05 um either side of the bump column.
The parent joins only its own rail's two straps under each pad, and the IR
drop check feeds each of those straps at three points along the pad.

Static IR drop is limited to 3% per rail over both levels, because the drops
of the block and the parent add. Both drops rise with the clock rate, so the
split is set at 1.5 GHz. At the 1.5 GHz workload power of the grade's whole
sign-off run (120.8 mW at TT, with the banks at 3.34 mW and 1.12 mW), the
block itself drops 1.52% on VDD (10.6 mV) and 1.58% on VSS (11.1 mV) from the
pads to the cells. The parent may therefore use 1.48% of VDD and 1.42% of
VSS (10.4 mV and 9.9 mV at 0.7 V) between its supply and the pads, with its
own 1.5 GHz currents. At 1.35 GHz (108.8 mW) the block drops 1.37% and
1.42%, and the parent's drop is lower too, so the same split holds. A parent
with another bump plan must run the block's drop check again.

The supply current of each power run is the total power at 0.7 V. The SRAM
power rests on the typical-only SRAM models and is an estimate. It does not
follow the activity, so the two-lane run shows the workload's SRAM power.

.. include:: power.rst

Placement of a copy
-------------------

Copies should be placed unrotated (R0). Rotation by 90 degrees is not
possible, because the routing layers and the supply mesh have fixed
directions. A mirrored copy works electrically, but half of the pins on one
edge then fall half a track off the parent's routing grid.

The pins lie on the block's own tracks: M4 and M5 at a 48 nm pitch from
12 nm, M6 and M7 at a 64 nm pitch from 16 nm. Where the parent's tracks
follow the same pattern from its own origin, an R0 copy keeps every pin on
them when its origin lies on a multiple of 192 nm, the common period of both
pitches. Because the bump pitch of 21.6 um is not a multiple of
192 nm and 43.2 um is, copies on track and on the bump grid stand a multiple
of 43.2 um apart in each direction. That spacing also keeps every copy's
lower left bump site on a VDD bump. The block's width of 194.4 um is nine bump
pitches, so copies cannot abut side by side. Copies also need a channel on
the north and south edges to reach the load, AHB-Lite and clock pins. For
example, four copies can stand in two columns at x = 0 and 216 um and two rows
at y = 0 and 172.8 um, which leaves a 21.6 um channel between the columns and
43.2 um between the rows.

A mirrored copy changes as follows.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Pins
     - Supply
   * - MY (mirrored east to west)
     - Query and result streams on the east edge. M5 pins on the north and
       south edges lie 24 nm off the tracks that the M7 pins use.
     - The checkerboard maps onto itself, so the copy's lower left bump site
       still holds a VDD bump. Its pads cover mirrored strap pairs and the
       drop is the same.
   * - MX (mirrored north to south)
     - Load stream on the south edge, AHB-Lite, clocks and scan on the north
       edge. The west M4 and M6 pins cannot both lie on the parent's tracks.
     - The six bump rows reverse, so the lower left bump site must hold a VSS
       bump, an odd number of bump pitches away from an R0 copy's site.
   * - R180
     - Both of the above
     - As MX

Reset and start-up
------------------

Both clocks must run while a reset is asserted, because the reset lengths
count the synchronizer, the root clock gates and the crossing handshakes on
both clocks. The minimum lengths and what each reset does alone are given in
the specification (Resets): ``rst_n`` at least 4 ``hclk`` periods and 8
``clk`` periods, and ``hresetn`` at least 2 ``hclk`` periods. ``rst_n`` may
be asserted at any time and is released through the block's own synchronizer
on ``clk``, so the parent needs no timing between it and either clock.
``query_tready``, ``load_tready`` and ``result_tvalid`` fall at most 400 ps
after ``rst_n`` falls at the pin (SS; ``make reset-assertion`` gives the
figures of the layout). A parent that counts as lost only what it handed
over before asserting ``rst_n`` should assert it at least that long, plus
its own delay from these pins, before the next ``clk`` edge, or count the
transfer at that edge as lost too.
``hresetn`` is synchronous to ``hclk`` and is timed like the AHB-Lite inputs.

After both resets the block starts as follows.

1. On its release, the fabric side sends the configuration in its registers
   (reset values, or ones written since) to the compute side. ``STATUS``
   bit 4 reads 1 until the request that carries it has been acknowledged.
2. Configuration writes to ``LANE_ENABLE``, ``BACKTRACK`` and
   ``DEFER_LIMIT`` may follow at any time. Each is sent to the compute side
   by the handshake in the specification (Clock domain crossings).
3. A tile is loaded on the load stream as 1,088 beats in the order that the
   interface gives (Tile load): beats 0 to 63 carry the 255 tree nodes, four
   to a beat, and beats 64 to 1087 carry the points, four beats to a bucket.
   Beat 1087 carries ``load_tlast``. ``STATUS`` bit 0 (tile valid) or bit 2
   (load error) then tells the outcome. Both bits change at the ``clk`` edge
   after the last beat and reach ``STATUS`` two to three ``hclk`` cycles
   later, and bit 2 keeps an earlier load's error until then.
4. ``query_tready`` rises once the tile is valid, a configuration has landed
   and the lane enable mask is not zero.

After ``rst_n`` alone, the tile is invalid and must be loaded again, and the
registers are sent again without a write. After ``hresetn`` alone, the
registers return to their reset values and are sent again, while queries and
loads go on.

Scan
----

There are sixteen chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14
hold ``clk`` flops and chain 15 holds ``hclk`` flops. ASAP7's scan flop has
only an inverted output, so each chain inverts an odd or even number of
times, as the scan shift test reports. ``scan_en`` and ``test_mode`` are high
in shift mode. ``test_mode`` bypasses the ``rst_n`` synchronizer.
