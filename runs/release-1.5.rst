Release 1.5
===========

Release 1.5 is the 1.5 GHz speed grade of the block. Its function is
revision 1.4, unchanged at every port in every cycle, and its outline, pins
and LEF are release 1.4's. The flow lays it out from the RTL with ``clk`` at
666.7 ps (``constraints/func_1500.sdc``), and one layout carries both
ratings: ``signoff/bachata_knn_1500.toml`` signs it off at 1.5 GHz and
``signoff/bachata_knn.toml`` at 1.35 GHz. The budgets and the planned
changes are in the specification (Speed grade at 1.5 GHz). This record
follows the grade from the survey (`speed-1.5-survey`_) through the routed
trials to the signed-off layout.

Every build below ran the flow to the ECO stage's routed database at
``THREADS`` 8, unless it says 4, and its paths come from ``make
paths-final``, which times that database on the flow's own extraction at SS.
Sign-off's own extraction reads a few ps better. Figures that touch the SRAMs
rest on their typical-only Liberty and are estimates.

Baseline
--------

The unchanged flow and RTL of commit b99534b with ``FUNC_SDC`` set to the
grade's constraints (build folder b15) routed with 0 violations and met 666.7 ps
with +27.51 ps. Its worst path was the node bank read, and every class within
50 ps of failing:

.. list-table::
   :header-rows: 1

   * - Class
     - Survey, after the tree's repair (ps)
     - Baseline, routed (ps)
     - Release 1.5, routed (ps)
   * - Node bank read into the descent
     - +17.04
     - +27.51
     - +46.54
   * - Result port
     - +7.62
     - +33.93
     - +42.50
   * - Lane descent
     - +4.67
     - +34.76
     - +34.92
   * - Distance pipeline
     - +3.95
     - +34.92
     - +35.30
   * - Clock-gate enables
     - +9.76
     - +36.31
     - +37.11
   * - Scanner
     - +22.28
     - +49.41
     - more than +50
   * - Arbiter grant
     - +26.65
     - more than +50
     - more than +50
   * - Descent to the node bank address
     - +4.71
     - +75.24
     - +62.92

The routes cost less than the survey feared, because the route stage repairs
with 20 ps in hand. The node bank read stayed the limit: the bank is clocked
about 30 ps after the descent's flops, and 15 of the 16 cells of the worst
path were already SLVT. The baseline kept 1,545 hold buffers at 21.5% SLVT,
and its route stage's global route overflowed by 46 tracks at first and 15
when detailed routing started, within the 49 and 17 of mainline.

Trials
------

Each trial changed one thing against the baseline and was judged on the
routed database. The overflow is the route stage's first global route and
its last one before detailed routing, in tracks.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - WNS (ps)
     - Node bank read (ps)
     - Hold buffers
     - Overflow
   * - b15
     - none (baseline)
     - +27.51
     - +27.51
     - 1,545
     - 46, 15
   * - b15c
     - node banks moved to their branch net
     - +35.23
     - +35.23
     - 1,752
     - 64, 22
   * - b15d
     - tree stage's setup repair with 30 ps in hand
     - +33.49
     - +40.52
     - 1,551
     - 98, 23
   * - b15b
     - both of the above
     - +37.87
     - +37.87
     - 1,781
     - 95, 28
   * - b15f
     - the four node banks on one leaf buffer, moved up
     - +26.72
     - +33.24
     - 1,475
     - 75, 25
   * - b15g
     - ECO sizing of the node bank read's paths to +30 ps
     - +20.60
     - +20.60
     - 1,545
     - 46, 15
   * - b15h
     - each node stack on one leaf buffer, moved up (kept)
     - +34.92
     - +46.54
     - 1,391
     - 106, 20
   * - b15e
     - b15h with the collector's output register on a hold multiplexer
     - +36.64
     - +38.43
     - 1,754
     - 97, 45
   * - b15p
     - b15h with the placer relieving congestion down to 85% use, not 90%
     - +40.55
     - +41.61
     - 1,965
     - 76, 13
   * - b15q
     - b15h with the placement density east of the node stacks (x 100 to
       140 um, y 18 to 42 um) held to 55%
     - +25.34
     - +25.87
     - 1,692
     - 119, 21

Moving the banks to their branch net (b15c) loaded the branch buffer that the
arbiter's mask registers share, and 44 hold buffers went onto those
registers. One shared leaf buffer for all four banks (b15f) drew a clock wire
across the gap between the stacks, where the node words already take the
horizontal tracks. A leaf buffer for each stack, moved up to the arbiter
gate's output, avoids both: the banks are clocked one buffer earlier, the
read gains 19 ps, and the hold buffers fall by 154. This is the change
kept. The ECO sizing of b15g upsized the first gates behind the banks'
outputs, whose wires then slowed more than the gates gained, and it is not
kept. The tree stage's margin paid for its slack with the overflow, and is
not kept either.

Scanner
-------

The plan prepared ``open_queries`` for each grant and take, so that the take
from ``result_tready`` would pass one gate into the flop. The change was
proved equal to the revision 1.4 RTL with every register paired, and it
passed the bench, coverage, mutants (29 of 30 and 20 of 20) and four faults of
its own. It was built to the clock tree stage from three synthesis seeds
against the unchanged RTL, and routed four times:

- After the tree stage's repair, the take's worst path into ``open_queries``
  ended at +2.52, -8.47 and +7.48 ps against +10.50, +22.65 and +16.15 ps
  without the change. Synthesis does not keep the AND-OR form, and the take
  drives more gates than before.
- Routed with the kept clock change, it ended at +9.71 ps (b15r), +13.62 ps
  with the route stage's margin at 30 ps (b15r3), +10.96 ps with the tree
  stage's margin (b15t), and +8.26 ps without the clock change at 4 threads
  (b15s), against +34.92 ps without it. Synthesis gave the changed RTL 21.9%
  SLVT against 27.7%, and the routed builds kept 1,917 to 1,967 hold buffers.
- A trial of the ECO swapping LVT cells for SLVT on every path within 25 ps
  took b15r from +9.71 to +14.64 ps, short of the grade's 20 ps.
- A control build with the same scanner logic written in another order
  (b15x) ended at +36.20 ps, as the unchanged RTL did.

The change, in ``rtl/knn_scan.sv``, replaced the two prepared sums with four
and loaded the flop from one AND-OR level::

    assign open_if_granted = open_queries + {1'b0, start_if_granted};
    assign open_if_granted_taken = open_queries + {1'b0, start_if_granted} - 2'd1;
    assign open_if_lost = open_queries + {1'b0, start_if_lost};
    assign open_if_lost_taken = open_queries + {1'b0, start_if_lost} - 2'd1;
    ...
      open_next[index] = (point_gnt & ~result_take & open_if_granted[index])
                       | (point_gnt & result_take & open_if_granted_taken[index])
                       | (~point_gnt & ~result_take & open_if_lost[index])
                       | (~point_gnt & result_take & open_if_lost_taken[index]);

In the unchanged RTL the grant reaches these flops 35 to 40 ps before the
take, not at the same time as the design review assumed, and a trial with
the take as the last select gave +8.05, +20.65 and +25.52 ps after the tree's
repair, no better than the unchanged RTL. The result port keeps +42.50 ps
without the change, so the scanner stays as it is. ``make equiv-rtl`` proves the RTL equal to that of d87c579 with all
16,308 registers paired.

Collector
---------

The plan kept the collector's 37 inferred clock gates unless a hold
multiplexer gained slack without losing power. In b15e synthesis left the
output register out of gate inference. Against b15h at 1.5 GHz:

.. list-table::
   :header-rows: 1

   * - Figure
     - Gates (b15h)
     - Hold multiplexer (b15e)
   * - Clock-gate enable class, worst (ps)
     - +37.11
     - +40.94
   * - WNS, node bank read (ps)
     - +34.92, +46.54
     - +36.64, +38.43
   * - Workload, idle, two-lane cell power (mW)
     - 47.95, 2.56, 15.39
     - 48.04, 2.48, 15.36
   * - Idle and two-lane against the workload
     - 5.3%, 32.1%
     - 5.2%, 32.0%
   * - Flops behind clock gates
     - 99.0%
     - 99.0%
   * - Hold buffers, overflow
     - 1,391, 106 and 20
     - 1,754, 97 and 45

The multiplexer gained 3.8 ps on the enables and cost nothing in power that
the runs can resolve, but the enables are not the limit, and the build lost
8 ps on the node bank read and took 363 more hold buffers and more than twice
the overflow when detailed routing starts. The gates stay.

The layout
----------

The layout of release 1.5 is b15h, built again by the flow of commit
76d7597 in ``build/`` at ``THREADS`` 8, which gave the same database, slacks
and reports. Commit 6d50e27 adds only its views, its spare table and the
specification's record of the trials, and 5dff563 only ``make equiv-rtl``.
The RTL is revision 1.4 as in d87c579.

Sign-off
--------

``make THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record signoff`` ran on
commit 6d50e27 for each rating, the 1.35 GHz one in the working tree on
``build/`` and the 1.5 GHz one (``SIGNOFF_CONFIG=bachata_knn_1500``) in a
second checkout of the same commit on a copy of that build, side by side.
Each run took about 57 minutes with its own checks, and each wrote its own
rows of ``runs/signoff.csv``. The release runs (``make release-run``) followed on the
same builds, side by side again, and took 45 minutes. Each passed its
record check against its rows of ``runs/signoff.csv`` (17 items)::

    make signoff, 1.35 GHz:  SIGNOFF PASS bachata_knn: 31 passed; not
                             applicable: antenna, levels, record
                             OWN CHECKS PASS
    make signoff, 1.5 GHz:   SIGNOFF PASS bachata_knn_1500: 31 passed; not
                             applicable: antenna, levels, record
                             OWN CHECKS PASS
    make release-run, 1.35 GHz: SIGNOFF PASS bachata_knn: 32 passed; not
                             applicable: antenna, levels
    make release-run, 1.5 GHz:  SIGNOFF PASS bachata_knn_1500: 32 passed; not
                             applicable: antenna, levels

Two clean clones of commit 6b9808a, each with an empty build folder, then ran
``make THREADS=8 SIGNOFF_JOBS=4 signoff`` for one rating each, side by side,
without ``--record``. The flow in each rebuilt the final DEF byte for byte
equal to that of ``build/``, and both runs gave the same figures as above::

    clean clone, 1.35 GHz:   SIGNOFF PASS bachata_knn: 31 passed; not
                             applicable: lock, antenna, levels
                             OWN CHECKS PASS
    clean clone, 1.5 GHz:    SIGNOFF PASS bachata_knn_1500: 31 passed; not
                             applicable: lock, antenna, levels
                             OWN CHECKS PASS

Their release runs (``make release-run``) followed in the same clones::

    clean clone, 1.35 GHz:   SIGNOFF PASS bachata_knn: 31 passed; not
                             applicable: lock, antenna, levels
    clean clone, 1.5 GHz:    SIGNOFF PASS bachata_knn_1500: 31 passed; not
                             applicable: lock, antenna, levels

The lock check had no locked copy to compare with in a clone, and the
record check passed against the committed rows in all four runs.

Lines of the 1.5 GHz run::

    pass goals setup_slack_func_SS_ns 0.038638 (at least 0.02)
    pass goals cell_power_mw 43.811 (at most 45.15)
    pass slack setup/func/SS 0.038638 ns, result_tready to u_results.clockgate$_2/ENA
    pass slack output_setup/func/SS 0.10369 ns, u_results.result_tdata[32] to result_tdata[32]
    pass frozen ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    pass ir drop/VDD 1.5273 %, 10.7 mV at g_node_bank[0].u_ram.u_macro
    pass ir drop/VSS 1.5846 %, 11.1 mV at g_node_bank[3].u_ram.u_macro

The worst setup path at sign-off is one of the collector's inferred gate
enables from ``result_tready``, at +38.64 ps, and at 1.35 GHz the same path at
+112.64 ps, the 74 ps of the period and no more, because the port budget is
absolute.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.35 GHz
     - 1.5 GHz
   * - Setup at SS, ``func`` (goal)
     - +112.6 ps (30 ps)
     - +38.6 ps (20 ps)
   * - Setup at SS, ``shift``
     - +3.46 ns
     - +3.46 ns
   * - Hold at FF, both modes
     - +2.2 ps
     - +2.2 ps
   * - Node bank read at SS (margin 30 ps at 1.5 GHz)
     - +125.4 ps
     - +51.4 ps
   * - Cells, of them hold buffers, spare cells
     - 76,565, 1,391, 396
     - as at 1.35 GHz
   * - SLVT share of the cells
     - 21.6%
     - 21.6%
   * - Cell area (goal)
     - 11,504 um2 (11,798)
     - 11,504 um2 (11,798)
   * - Static IR drop, VDD and VSS
     - 1.38% and 1.43%
     - 1.53% and 1.58%
   * - Sign-off workload power, of it SRAMs (estimate)
     - 113.6 mW, 74.1 mW
     - 126.1 mW, 82.3 mW
   * - Standard-cell power of the sign-off workload (bound)
     - 39.5 mW (40.64)
     - 43.8 mW (45.15)
   * - Own power runs: workload cells, idle, two-lane
     - 43.2 mW, 5.5%, 32.2%
     - 48.0 mW, 5.3%, 32.1%
   * - Flops behind clock gates
     - 99.0% (``clk`` 99.2%, ``hclk`` 91.8%)
     - as at 1.35 GHz
   * - Throughput, lane evaluations per cycle
     - 0.803
     - 0.803
   * - Coverage, mutants, faults
     - 100% and 99.4%, 29 of 30 and 20 of 20, 12 of 12
     - the same, on the grade's cases
   * - Overflow, first global route and before detailed routing
     - 106 and 20 tracks, 0 router violations
     - as at 1.35 GHz

The hold buffers, the cells and the overflow are those of the one layout.
``make equiv`` proved the final netlist equal to the RTL, and ``make
equiv-rtl`` the RTL equal to that of d87c579.

Node bank read
--------------

``make paths-final`` times the final database on the flow's extraction, and
the same survey on sign-off's SS parasitics (``parasitics/SS.spef`` of each
run) gives the figures above. Its worst node bank read runs from
``g_node_bank[1]``'s ``rd_out[0]`` to ``g_lane[0].u_lane.u_descent.node_req[0]``
through 41% of a 579.6 ps data path, the access being 239.8 ps as timed
(218 ps typical with the 10% derate). By the specification's rule (Speed
grade at 1.5 GHz):

.. list-table::
   :header-rows: 1

   * - SS access time at which
     - 1.5 GHz, slack +51.4 ps
     - 1.35 GHz, slack +125.4 ps
   * - the 30 ps margin runs out, Liberty with 10% derate
     - 237.4 ps
     - 304.7 ps
   * - the same, a real SS view with the usual 5%
     - 248.7 ps
     - 319.2 ps
   * - the path fails, 10% derate
     - 264.7 ps
     - 332.0 ps
   * - the path fails, 5%
     - 277.3 ps
     - 347.8 ps

The 1.5 GHz grade therefore rests on an SS access time of the node banks no
more than 19 ps (9%) over their typical 218 ps for its margin, and 47 ps
(21%) for the path itself. No SS view of the SRAMs exists on this machine to
check it.

Routability
-----------

The route stage's first global route overflowed by 106 tracks and the last
before detailed routing by 20, against 49 and 17 for mainline at 1.35 GHz.
The target is missed. Detailed routing ended with 0 violations. The
overflowing edges lie east and south of the east node stack (x 100 to
140 um, y 20 to 40 um), nearly all horizontal, and along the bottom of the point bank row in its middle,
where the arbiter, the node crossbar and the lanes meet.

Two trials aimed at the overflow alone, on top of the kept clock change.
The placer relieving congestion down to 85% use (b15p) brought the count
when detailed routing starts to 13, within its bound, but the first global
route still overflowed by 76 tracks, and the build took 574 more hold
buffers. A density cap on the lanes east of the node stacks (b15q) made
both counts and the timing worse (119 and 21, +25.34 ps). Neither meets both
bounds, and the signed-off layout stays b15h.

Three things were seen in the trials. First, the first global route's count
moves by tens of tracks between builds of the same structure: a trivial
reordering of one scanner expression (b15x) gave 93 and 38, and the three
clock arrangements 64, 75 and 106. The route stage reads the constraints
before it, so the router's order follows the slacks. The same database
routed on its own at two threads without the constraints read 54 tracks
(b15h) and 56 (baseline). Second, only the baseline stayed within the bounds (46 and 15),
with the node bank read at +27.51 ps, short of the grade's margin. Third,
every repair that buys slack (the tree stage's margin, the ECO's sizing, the
hold multiplexer) adds cells in that area and more overflow. The grade
keeps the node bank read's margin and misses the routability bound.

Picture
-------

.. image:: ../doc/layout.png

The routed layout of release 1.5 with its clock nets (``make picture``).

Not run or not checked
----------------------

- The node bank read's margin is the project's own figure from the survey
  script on sign-off's parasitics. Sign-off itself reports only the worst
  path of each mode and corner.
- The power bench's idle rules key on the run names ``idle`` and
  ``twolane``, so the grade's sign-off does not apply them to ``idle_1500``
  and ``twolane_1500``. The 1.35 GHz run applies them to the same RTL.
- Every SRAM figure rests on the typical-only Liberty. No metal fill was
  inserted.
- The views were not read at a parent, and the parent's own IR drop with
  four copies was not computed.
- The trials ran one build each, at one thread count.
