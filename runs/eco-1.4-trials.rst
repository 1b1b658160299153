Revision 1.4 ECO trials
=======================

Revision 1.4 is a metal-only change on the release 1.3 database (specification,
RTL freeze). Before the ECO script was written we tried how to route the
touched nets, and where to take the spare cells from, on scratch copies of the
release 1.3 database. None of these runs wrote the build's revision 1.4
database.

Routing of the touched nets
---------------------------

Only touched nets may be routed again, and the M8 and M9 mesh, the straps and
the rails must not change. In release 1.2, an incremental global route with the
touched nets' wires destroyed, followed by a detailed route, also routed five
untouched nets again in pieces beside the spare flops (run records, Release
1.2). We compared that method with a second one, in which every untouched
signal net is held while the routers run. Its wire is set aside and its
shapes stand in as special wires, which the routers treat as fixed, and
afterwards each net gets its own wire back.

Both methods ran on two edits. The first moved one input of a spare inverter
(``spare_01_inv_0/A``) from its group's low net to the nearest other net. The
second made ten pin edits in one group: three inputs onto outside nets about
0, 5 and 10 um away, three new nets between the group's gates and its flop,
and the flop onto another gated clock about 10 to 25 um away. The second edit
ran at groups 01, 02, 03 and 08. After each run the DEF's ``NETS`` and
``SPECIALNETS`` sections were compared with the release 1.3 DEF net by net.

.. list-table::
   :header-rows: 1

   * - Edit
     - Method
     - Nets whose wiring changed
     - Untouched among them
     - Router violations
     - Detailed route (s)
   * - One inverter input
     - Incremental, wires destroyed
     - 2
     - 0
     - 0
     - 1.5
   * - One inverter input
     - Other nets held
     - 2
     - 0
     - 0
     - 6.5
   * - Ten pins, groups 01, 02, 03, 08
     - Incremental, wires destroyed
     - 9 each (6 changed, 3 new)
     - 0
     - 0
     - 1.5 to 2.5
   * - Ten pins, groups 01, 02, 03, 08
     - Other nets held
     - 9 each (6 changed, 3 new)
     - 0
     - 0
     - 6.6 to 7.5

Neither method moved an untouched wire in these trials, and the special nets
were the same in every run. We chose to hold the other nets, because it keeps
their wires by construction rather than by the router's choice. It costs
about five seconds, most of it in copying 79,858 wires into special wires.
The ECO script compares the shapes of every held wire after routing with
those before, and stops if one differs. That comparison was seen to fail on a
copy of the script that dropped one shape from the saved wire of ``net4283``.

Spare group, clock and scan link
--------------------------------

The flag logic taps the D nets of result bits 24 to 28, which run from their
drivers near the south edge up the west side to the output register at y = 80
to 85 um, and the flag flop drives the port inverter of bit 46 at (1.6, 38.9).
Group 02, at (12.5, 54.0), lies beside the vertical runs of bits 24 to 27 and
10 um from bit 28's. Each candidate was run through the ECO on a scratch copy
and timed in the script's own session, on the flow's extraction, with both
corners loaded (slacks in ps).

.. list-table::
   :header-rows: 1

   * - Group
     - Flop clock
     - Scan link cut
     - Flag D setup, SS
     - Port bit 46 setup, SS
     - Flag flop SI hold, FF
   * - 02
     - ``u_results._0063_``
     - lane 4 ``result_word[155]`` to ``[156]``, the nearest
     - +80.2
     - +126.1
     - -12.5
   * - 02
     - ``u_results._0074_``
     - lane 4 ``result_word[155]`` to ``[156]``, the nearest
     - +71.6
     - +134.7
     - -8.7
   * - 02
     - ``u_results._0074_``
     - ``result_tdata[119]`` to lane 3 ``out_id[1]``
     - +71.5
     - +114.0
     - +30.5
   * - 01
     - ``u_results._0086_``
     - lane 0 ``id[35]`` to ``id[32]``, the nearest
     - +80.8
     - +142.8
     - -6.9
   * - 20
     - ``u_results._0063_``
     - lane 3 ``magnitude_q[39]`` to ``[38]``, the nearest
     - +87.6
     - -139.8
     - -42.5

The output register's gated clocks arrive later than the lanes' at FF, by
32 ps against lane 4's flops at group 02, so a flag flop on one of them misses
hold when it is put after a lane flop in a chain. The link from
``result_tdata[119]`` passes 1.6 um off the flag flop's way, and that flop is
clocked by ``u_results._0074_``, the output register's gate beside group 02.
With the flag flop on the same clock, both new links hold by 30 ps. Group 20,
130 um from the port inverter, misses the output budget of bit 46 by 140 ps.

The flag logic itself later moved to group 03, whose wires to the five D
nets are 44 um in all against 92 um for group 02 (Change request and
gate-level plan for revision 1.4). The flop stays in group 02, on
``u_results._0074_``, in the link from ``result_tdata[119]``.

Sign-off timing of the planned arrangement
------------------------------------------

The ECO script, with the flag logic in group 03, ran on a scratch copy of the
release 1.3 database in 30 s and routed 21 nets with no router violation.
Its result was given to the frozen, slack, electrical and routing checks of
the revision 1.4 configuration, and the paths of the new nets were reported
on the sign-off database and extraction, one corner per session (slacks in
ps).

::

    PASS  frozen       9 of 9 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=0.043829 hold_slack_ns=0.001971
    frozen: cells_added=1 cells_removed=2 cells_resized=0 cells_moved=0 nets_rerouted=23

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, SS, func
     - Hold, FF
   * - Worst of the block
     - +43.8 (unchanged lane 0 path)
     - +2.0 (loader to point bank 2, untouched)
   * - Bit 24 to the flag flop's D
     - +96.9
     - +137.2
   * - Bit 25 to the flag flop's D
     - +83.5
     - +152.5
   * - Bit 26 to the flag flop's D
     - +103.1
     - +140.1
   * - Bit 27 to the flag flop's D
     - +83.2
     - +149.4
   * - Bit 28 to the flag flop's D
     - +113.6
     - +135.3
   * - Flag flop to ``result_tdata[46]`` (330 ps budget)
     - +152.8
     - +98.7
   * - Scan link into the flag flop's SI
     - +589.4
     - +29.2
   * - Scan link out of the flag flop
     - +528.1
     - +30.6
   * - Output register D of bits 24 to 28
     - +137.8 to +194.6
     - +109.6 to +126.3
   * - ``INFO`` decode to ``ahb_hrdata[10]``
     - +693.5 (``hclk``)
     - +83.6

Shift mode keeps more than 3.4 ns of setup on every path, and its hold
figures are those of FF. The block's worst setup and hold are those of
release 1.3.

The frozen check found 0 changes to the base layers, ports, pins, pin order,
outline and the layers V7, M8, V8 and M9. Its nets_rerouted = 23 are the 21
routed nets and the 2 nets of the old revision ties, which were removed. Its
cells_added = 1 and cells_removed = 2 count only cells with a connected pin,
so the spare high tie, whose output was open, joins and the two old ties,
whose outputs are now open, leave. No cell was added, removed, resized or
moved in the database, which the script checks as well.

Not run here
------------

The ECO has not yet written the build's revision 1.4 database, so these
figures are from the scratch copy. The function, equivalence, structure,
crossing, power, IR drop, DRC and LVS checks of the ECO'd layout were not
run.
