Release 1.7: no transfer in reset, STATUS pending flags, SRAM corners
=====================================================================

Release 1.7 mends two faults of the RTL and one of the constraints, points
``make sources`` at the file that holds the feed points, and builds one new
layout for both ratings from the RTL. The outline, the pins, their order and
the LEF stay those of releases 1.3 to 1.6, byte for byte.

Faults and mends
----------------

**A transfer at the first edge in reset** (b437a22, e3288da).
``query_tready``, ``load_tready`` and ``result_tvalid`` reset synchronously,
so between an asynchronous assertion of ``rst_n`` and the next ``clk`` edge
they kept their value, and the host completed a query, a load beat or a
result word at that edge. The three flops now clear asynchronously. Their
twins for the logic (``ready_now``, ``output_valid``) and every other control
flop keep their synchronous reset. Synthesis maps the three flops to the
kit's flop with asynchronous set and reset, which has no scan twin, so they
stay out of the chains like the synchronizer's two flops: the chains hold
16,235 flops.

The first form of the mend (b437a22) cleared them on the synchronized
reset. Timed through the clear arcs on its layout (``make reset-assertion``,
below), the outputs fell 578.6 ps (``query_tready``), 521.3 ps
(``load_tready``) and 461.7 ps (``result_tvalid``) after ``rst_n`` at SS, pin
to pin: the assertion went through the second synchronizer flop's clear arc
and through up to 12 buffers that timing repair had built for the
synchronized reset's thousands of synchronous loads. At 1.35 GHz an
assertion a third of a period after an edge leaves 490 ps to the next, so
two of the outputs were still high there at SS. The kept form (e3288da)
clears the three flops on ``port_clear_n``, the AND of ``rst_n`` and the
synchronized reset, which falls straight from the pin and rises with the
synchronized reset. The flow bounds ``rst_n`` to the three clear pins at
200 ps (``flow/margins.tcl``), and the specification's bound is 400 ps at
the outputs at SS.

**STATUS bits 4 and 5 after a write** (00f4a98). A ``STATUS`` read whose
data were loaded at the edge where a configuration or ``SNAPSHOT`` write
landed saw the flags from before that edge and read 0, while ``SNAPSHOT``
passed the landing write through. The read data now OR the landing write's
pending flag into bit 4 or 5. The reference model does the same, and a model
test (48517c4) checks it for all four registers with and without the wait
state; on the previous model it fails with 0x00 where 0x10 is expected.

**The SRAMs' slow corner** (df47a94). The constraints gave the typical-only
SRAM views 1.10 late and 0.90 early at every corner, an on-chip-variation
figure. They now take the kit's corner spread with the cells' 5% on top:
1.46 late and 0.72 early on the macros' delays, 1.46 late on their setup
times (specification, SRAM corners). ``scripts/corner_spread.py`` gives the
spread from the kit's Liberty; its output on this machine:

.. code-block:: text

    flavour  corner  tables  median    p10    p90    max    min     INVx2   NAND2x1     BUFx4
    LVT      SS        1316   1.393  1.335  1.452  1.530  1.272     1.342     1.355     1.377
    LVT      FF        1316   0.758  0.727  0.782  0.825  0.699     0.759     0.762     0.760
    RVT      SS        1316   1.448  1.373  1.489  1.581  1.293     1.376     1.387     1.432
    RVT      FF        1316   0.731  0.705  0.753  0.794  0.641     0.737     0.745     0.733
    SLVT     SS        1316   1.354  1.304  1.416  1.496  1.235     1.323     1.329     1.344
    SLVT     FF        1316   0.784  0.750  0.810  0.862  0.707     0.776     0.780     0.790
    SRAM     SS        1316   1.522  1.424  1.559  1.679  1.315     1.411     1.436     1.508
    SRAM     FF        1316   0.703  0.685  0.730  0.766  0.651     0.720     0.714     0.711

The release 1.6 layout, timed with the new derates in a session of its own
on the flow's extraction at 1.5 GHz, had its node bank read at -51.3 ps
(+27.2 ps with the old ones), and the setup time of an SRAM input rose from
50 to 73 ps. An ECO on that database would have had to win back the 78.5 ps
that the new derate adds to every bank read and swap three flops for a kind
with a clear pin, so the layout was built again by the whole flow from the
RTL instead.

**The feed-point target** (c6d148c). ``make sources`` passed
``signoff/bachata_knn.toml`` to ``scripts/bump_sources.py``, which appended
a second ``[power]`` table to it, since the marker line and the table stand
in ``signoff/bachata_knn_layout.toml``. The target now names the layout
configuration, and the script stops on a file without the marker line: on
a copy of ``signoff/bachata_knn.toml`` it exits 1 and leaves the file
unchanged.

The locked top-level and lane testbenches now also judge the three stream
outputs in front of every ``clk`` edge at which ``rst_n`` is low, and the
locked config cases expect 0x13 in record 4. On the RTL before the mends
(b41bb79, with only these four files copied), the sign-off bench check
failed three of its 16 items at each rating, and passed all 16 after them:

.. list-table::
   :header-rows: 1

   * - Run
     - 1.35 GHz, before
     - 1.5 GHz, before
   * - ``test=resets``
     - ``query_tready`` 1 in front of cycle 1829
     - ``result_tvalid`` 1 in front of cycle 1866
   * - ``test=resetsweep``
     - ``query_tready`` 1 in front of cycle 3623
     - ``query_tready`` 1 in front of cycle 3805
   * - ``test=config``
     - record 4 read 0x03 at ``hclk`` cycle 651
     - record 4 read 0x03 at ``hclk`` cycle 612

The lane testbench passed on the RTL before the mends too: none of its
resets falls while one of the three outputs is high.

Layouts
-------

Every build below ran the whole flow from the RTL at ``THREADS`` 8 with the
1.5 GHz constraints, as the flow builds the layout, and is judged at the ECO
stage on the flow's own extraction. The assertion column is
``make reset-assertion`` at SS (query, load, result; ps).

.. list-table::
   :header-rows: 1

   * - Build
     - Setup at SS
     - Hold at FF
     - Overflow (tracks)
     - Hold buffers
     - Assertion
   * - Clear on the synchronized reset, no bound (9d56e6f, signed off, not kept)
     - +31.05 ps
     - +2.43 ps
     - 69 / 15
     - 901
     - 579, 521, 462
   * - The same with the 1.35 GHz constraints
     - +35.51 ps at 740.7 ps
     - +2.25 ps
     - 81 / 33
     - 707
     - not timed
   * - Bound of 170 ps from the second synchronizer flop to the clear pins, from placement
     - -54.97 ps
     - +1.85 ps
     - 67 / 22
     - 1,140
     - 387, 453, 426
   * - Bound of 170 ps from the clock tree and 100 ps from each port flop to its port buffer, the latter also at placement
     - -37.47 ps
     - +1.02 ps
     - 110 / 32
     - 1,125
     - 367, 381, 382
   * - Both bounds from the clock tree only, at 170 and at 210 ps
     - +2.58 and +17.86 ps
     - +2.56 and +2.10 ps
     - 49 / 18, 48 / 24
     - 915, 904
     - 373, 377, 344 and 361, 369, 345
   * - Bound of 220 ps from the clock tree, without the port buffer bound
     - +6.36 ps
     - +2.64 ps
     - 64 / 17
     - 891
     - 397, 407, 430
   * - Clear gate (e3288da), no bound
     - -50.05 ps
     - +2.57 ps
     - 115 / 30
     - 1,145
     - 480, 445, 430
   * - Clear gate, bound of 200 ps from ``rst_n`` from the clock tree
     - -21.96 ps
     - +2.20 ps
     - 65 / 13
     - 1,139
     - 330, 341, 318
   * - Clear gate, bound from placement (4f86a61, signed off, not kept)
     - +9.63 ps
     - +2.13 ps
     - 106 / 29
     - 877
     - 308, 364, 335
   * - The same with the ECO's setup target of 15 ps (18271a3, kept)
     - +15.67 ps
     - +2.13 ps
     - 106 / 29
     - 877
     - 308, 364, 335

A bound that ends on the port buffer's input cuts the output's own
constraint there, so the port buffer bound was dropped. A bound from the
synchronizer's second flop had the repair stages build the synchronized
reset's buffers again, which moved the worst path elsewhere by tens of ps.
With the clear gate, the bounded path is a net of its own, which leaves
those buffers alone. Builds of the same structure differ by tens of ps in
setup and tens of tracks in overflow, so the clock-tree-only trials are
not better than the kept one by construction.

The first layout (9d56e6f) gave SIGNOFF PASS at both ratings in whole runs
(setup +107.4 and +33.4 ps, hold +1.0 ps), and the 1.5 GHz release run
passed too. It was not kept because its outputs fell too late after
``rst_n``. The clear gate's layout of 4f86a61 gave SIGNOFF PASS at 1.35 GHz
(setup +93.1 ps, hold +2.0 ps) and SIGNOFF FAIL at 1.5 GHz on one goal:
setup +19.1 ps against 20 ps. The ECO had sized cells only on failing paths,
while sign-off's extraction read the worst paths about 10 ps shorter than
the flow's own, so the ECO now sizes every path under 15 ps (18271a3).
One trial's ECO stopped on a dont_touch port buffer that a failing path ran
through, and the ECO now leaves such cells out of its sizing (4f86a61).

Sign-off
--------

The layout of commit 968aef1 gave SIGNOFF PASS in the whole
``make signoff --record`` at 1.35 GHz, with the project's own checks, and
then in its release run on the same build (SIGNOFF PASS, 32 passed, the
record check against the committed rows included). At 1.5 GHz the whole run passed 30 of its 31 checks
and the own checks, and failed the goal of 20 ps of setup at SS by 0.9 ps.
That row stands in ``signoff/pending`` (0e38907), and the whole run repeated
with it gave SIGNOFF OPEN (31 passed, open: goals, the record check
included). The 1.5 GHz release run was not made, since a release run allows
nothing open. The two ratings ran side by side, each on
a build of its own in a checkout of its own, and their final DEFs were the
same file. ``make equiv`` proved the final netlist equal to the RTL
(EQUIVALENT). CI passed with an empty HOME on a clean clone of e36b57d
(10 passed, 8.5 minutes), and its flow rebuilt the final DEF byte for byte.

.. code-block:: text

    SIGNOFF PASS bachata_knn: 31 passed; not applicable: antenna, levels, record
    figures: ... cell_area_um2=11126 ... power_mw=108.83 period_ns=0.7407
             setup_slack_ns=0.093095 hold_slack_ns=0.002037 ... cell_power_mw=34.738
    SIGNOFF FAIL bachata_knn_1500 (not signed off): 30 passed; failed: goals; ...
        fail setup_slack_func_SS_ns: 0.019095 (at least 0.02)
    with the row in signoff/pending:
    SIGNOFF OPEN bachata_knn_1500 (not signed off): 31 passed; open: goals; not applicable: antenna, levels
    release run of the 1.35 GHz rating:
    SIGNOFF PASS bachata_knn: 32 passed; not applicable: antenna, levels
    figures: ... power_mw=108.83 period_ns=0.7407 setup_slack_ns=0.093095
             hold_slack_ns=0.002037 ... cell_power_mw=34.738

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.35 GHz
     - 1.5 GHz
   * - Setup at SS, ``func`` (goal)
     - +93.1 ps (30 ps)
     - +19.1 ps (20 ps), missed
   * - Worst setup path
     - ``result_tready`` to the result collector's clock gate enable
     - the same
   * - Setup at SS, ``shift``
     - +3.48 ns
     - +3.48 ns
   * - Hold at FF, both modes
     - +2.0 ps
     - +2.0 ps
   * - Node bank read at SS (margin 30 ps at 1.5 GHz)
     - +97.3 ps
     - +23.3 ps, missed
   * - Stream outputs after ``rst_n`` at SS, at FF (bound 400 ps at SS)
     - 307.7, 363.9, 334.7 ps; 175.7, 201.0, 185.3 ps
     - the same layout
   * - Cells, of them hold buffers, spare cells
     - 76,125, 877, 396
     - as at 1.35 GHz
   * - Synthesized cells (bound 120,000)
     - 68,189
     - 68,189
   * - SLVT share of the cells
     - 20.6%
     - 20.6%
   * - Cell area (goal)
     - 11,126 um2 (11,798)
     - 11,126 um2 (11,798)
   * - Static IR drop, VDD and VSS
     - 1.37% and 1.42%
     - 1.52% and 1.58%
   * - Sign-off workload power, of it SRAMs (estimate)
     - 108.8 mW, 74.1 mW
     - 120.8 mW, 82.2 mW
   * - Standard-cell power of the sign-off workload (bound)
     - 34.7 mW (35.5)
     - 38.6 mW (39.4)
   * - Own power runs: workload, idle, two lanes (cells)
     - 37.9, 1.7 and 11.4 mW (4.6%, 30.1%)
     - 42.0, 1.9 and 12.6 mW (4.5%, 30.1%)
   * - Flops behind clock gates
     - 99.0% (``clk`` 99.2%, ``hclk`` 91.8%)
     - as at 1.35 GHz
   * - Scan flops in the chains
     - 16,235
     - as at 1.35 GHz
   * - Throughput, lane evaluations per cycle
     - 0.803
     - 0.803
   * - Coverage, mutants, faults
     - 100% and 99.4%, 29 of 30 and 20 of 20, 14 of 14
     - the same on the grade's cases, 15 of 15
   * - Overflow, first global route and before detailed routing
     - 106 and 29 tracks (bound 106 and 20), 0 router violations
     - as at 1.35 GHz
   * - DRC and LVS
     - 0 violations, LVS clean
     - as at 1.35 GHz

The node bank read comes from the path survey (``flow/path_survey.tcl``
and ``scripts/path_survey.py``, as ``make paths-final`` runs them) on each
whole run's SS parasitics. Its worst runs from ``g_node_bank[1]``'s
``rd_out[3]`` to ``g_lane[2].u_lane.u_descent.node_addr[4]``, the access
being 318.3 ps of a 587.9 ps data path. By the specification's rule (Speed
grade at 1.5 GHz) the read at 1.5 GHz has already lost its 30 ps, and fails
above a Liberty access of 218 + 23.30 / 1.46 = 234.0 ps under the derate,
or a real SS access of (318.3 + 23.30) / 1.05 = 325.3 ps. At 1.35 GHz it
fails above 284.6 and 395.8 ps. The kit's SRAM-flavour spread with the 5%
(1.60) would time the access at 348.4 ps, which leaves the read at 1.5 GHz
6.8 ps short and at 1.35 GHz +67.2 ps. Release 1.6 kept +30.3 ps at 1.5 GHz
under the old derate of 1.10, and under the new one its read failed.

The worst setup path of both ratings runs from ``result_tready`` through
its port buffer and four cells to the enable of one of the result
collector's clock gates, whose setup at SS is 81 ps. The flow's extraction
reads it at +17.4 ps at 1.5 GHz, so the ECO, which sizes paths under
15 ps, left it; its cells are already SLVT and the port buffer is fixed.

``make sources`` on the final layout wrote the same 27 + 27 bumps into
``signoff/bachata_knn_layout.toml``; the file lost only its trailing blank
line.

The routed layout with its clock nets (``make picture``):

.. image:: ../doc/layout.png

Not run or not checked
----------------------

- Every timing, power and IR figure that touches the SRAMs rests on their
  typical-only views, scaled by the spread of the kit's LVT cells. The
  kit's SRAM-flavour cells spread more (1.522 at SS).
- The assertion of ``rst_n`` at the outputs is the project's own figure
  on the flow's extraction. Sign-off's timing does not cover paths through
  clear arcs.
- The three stream port flops and the synchronizer's two flops are not in
  the scan chains.
- ``make equiv-rtl`` proves the RTL of release 1.6 (69f6d0d) equal to that
  of d87c579. The RTL of this release differs on purpose, so that proof
  runs at 69f6d0d and was not run here.
- The lane testbench does not catch the reset fault on the RTL before the
  mend; the top-level testbench does. No bench times the assertion, which
  the zero-delay simulations cannot show.
- The power figures rest on one simulation of each run, from random flop
  values (seed 1).
- The trials ran one build each at one thread count.
