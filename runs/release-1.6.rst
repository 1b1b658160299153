Release 1.6: standard-cell power recovery
=========================================

Release 1.6 keeps the function, the ratings, the outline, the pins and the
LEF of release 1.5 and lowers the standard-cell power of the block at both
ratings. This record begins with the breakdown of release 1.5, which was
measured before any change.

Where release 1.5's power goes
------------------------------

The figures come from the layout of release 1.5 (commit 6d50e27) at TT
(0.7 V, 25 C) with extracted wires. The runs are the project's own power
runs of each rating (workload, idle, and two lanes at a quarter rate) and
sign-off's workload run (``signoff``, from its instance table).
``make power-breakdown`` splits each run's instance power table
(``scripts/power.tcl``) by class and by unit (``scripts/power_breakdown.py``).
The registers' clock pins are the internal power that the registers draw
with their data, scan and output pins held still, and the rest of their
power is counted as data, scan and outputs. Sign-off's table has no such
split. Cells that timing repair, hold repair and the scan swap added take
the unit of the cells around them, and the clock tree's buffers are a unit
of their own. The SRAMs' power rests on typical-only models and does not
follow activity, so it is an estimate and is left out of the job.

.. include:: power-breakdown-1.5.rst

At 1.35 GHz, 25.5 of the workload's 43.2 mW go into the clock network:
11.0 mW into the registers' clock pins, 7.7 mW into the leaf buffers,
5.5 mW into the clock gates and 1.2 mW into the root and branch buffers.
The lanes' distance units take 17.8 mW, of which 5.6 mW are their
registers' clock pins and 2.8 mW their clock gates. At 1.5 GHz every
dynamic figure grows with the clock rate, by 11%. Leakage is 0.21 mW in
all runs, and the hold buffers draw 0.09 mW.

The netlist and the workload's activity show where switching is wasted.

- **Gates at the leaves.** Synthesis put one clock gate in front of every
  six or seven registers: 2,117 gates for 400 distinct enable nets, so a
  171-bit stage of the distance pipeline has 25 gates that all open
  together. A gate's clock pin switches in every cycle of its unit's clock,
  whether it opens or not. The 456 gates of the lanes' control registers
  open in 7% of the cycles, the 432 of the descent in 16% and the 288 of the
  top-four lists in 20%. The gates draw 5.5 mW, and they are most of the
  leaf buffers' loads.
- **A register that loads every cycle with the same value.** The scanner's
  copies of the next query's candidates (``bound_held``, ``bucket_held``,
  ``fill_held``, ``plane_held``, 94 bits in each lane) are clocked in every
  cycle of the lane's clock, and 0.6% of their bits change in a cycle.
  Their enable, the start of a query, is the same signal that selects
  between them and the descent's outputs, so synthesis folded the enable
  into that select and left the registers without a gate. Their clock pins
  draw 0.73 mW at 1.35 GHz, beside their share of the leaf buffers.
- **Smaller cases of the same kind.** The performance counters' 256 bits
  are clocked in every cycle of the counter gate (0.39 mW of clock pins);
  their upper bits have a carry enable that synthesis did not gate. The
  distance unit's first address stage (88 bits) has no enable on purpose,
  to keep the grant off its load (0.13 mW).
- **Not waste.** The distance pipeline's registers are clocked in 80% of the
  cycles, the workload's evaluation rate, and load only for granted points,
  so the squarers' operands already hold still between points. Hold buffers
  and leakage are too small to matter, so threshold-voltage swaps could
  save at most 0.2 mW at TT.
- **Small leaves.** Of the 503 leaf buffers, 174 drive fewer than five
  sinks. The tree's slew aim at the registers sets how many leaves it
  builds.

In the idle run, 1.2 of the 2.4 mW go into the clock tree above the unit
gates, 0.5 mW into the counters, which are clocked while the query port is
open, and 0.3 mW into the dispatcher, which stays clocked to take a query.
The register file and the crossings on ``hclk`` draw under 0.1 mW.

Changes
-------

The plan (specification, Power recovery) and its review (design review,
rows 39 to 46) came before the changes. Each change was judged on a routed
build at ``THREADS`` 8 with the project's own power runs, and the three kept
changes together on sign-off's timing and power. The flow's figures are its
final setup and hold slack on its own extraction at 1.5 GHz, and the
overflow is that of the route stage's first global route and of the start
of detailed routing.

.. list-table::
   :header-rows: 1

   * - Build
     - Change against release 1.5
     - Clock gates
     - Own workload at 1.35 GHz (mW)
     - Setup, hold (ps)
     - Hold buffers
     - Overflow (tracks)
     - Cells, area (um2)
   * - release 1.5
     - none
     - 2,117
     - 43.21
     - +34.92, +3.01
     - 1,391
     - 106 / 20
     - 76,565, 11,504
   * - gates of 1,024
     - synthesis gates of up to 1,024 registers
     - 328
     - 39.85
     - +12.41, +2.01
     - 874
     - 37 / 9
     - 76,698, 11,209
   * - gates of 64
     - synthesis gates of up to 64 registers
     - 410
     - 40.13
     - +29.01, +2.61
     - 1,035
     - 142 / 31
     - 76,058, 11,182
   * - gates of 64, slow leaves
     - and the tree's slew aim at the registers 60 ps, at ``THREADS`` 7
     - 410
     - 38.66
     - +16.82, +2.05
     - 1,169
     - 98 / 15
     - 75,993, 11,108
   * - gates and scanner
     - gates of 64 and the scanner's gate
     - 414
     - 37.78
     - +23.46, +3.38
     - 1,022
     - 56 / 23
     - 75,872, 11,118
   * - gates and scanner, slew 45 ps
     - and the slew aim at 45 ps
     - 414
     - 37.51
     - +12.05, +2.30
     - 1,072
     - 59 / 26
     - 75,914, 11,108
   * - gates and scanner, slew 60 ps
     - and the slew aim at 60 ps
     - 414
     - 37.20
     - +18.06, +2.14
     - 1,131
     - 46 / 19
     - 76,090, 11,107
   * - kept: gates, scanner, rule on root nets
     - and the non-default rule on the tree's root nets alone
     - 414
     - 37.88
     - +21.85, +2.13
     - 903
     - 39 / 11
     - 75,768, 11,114

Gates of up to 64 registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis had put a gate in front of every six or seven registers, the most
that a gate drives with no tree behind it. With a gate of up to 64 registers
for each enable, the tree builder buffers the clock behind the gate. The
gates' power fell from 5.52 to 2.52 mW, and the workload's from 43.21 to
40.13 mW. The idle run fell from 2.36 to 1.81 mW, since most gates' clock
pins sat on the free clock above the unit gates.

Gates of up to 1,024 registers saved 0.28 mW more, but they move the
collector's output gate to the root of a tree of 256 registers. Its enable
comes from ``result_tready``, 330 ps after the registers' mean clock
arrival, and reached the gate at 788.1 ps. The gate's own clock arrived
only 141.8 ps into the next cycle, and with 22 ps of uncertainty and 76.0 ps
of the gate's setup the enable was required at 710.5 ps, 77.65 ps before it
came (tools/README.rst, Log excerpts).

That was the tree stage of the first build with the scanner's gate, whose ECO
then stopped on the port buffer of ``result_tready``. The same path kept
12.4 ps in the build without it. Synthesis takes one gate width for the whole
design: a call with register names gates only those registers, and the
width of the last call holds for all, so the collector could not keep
narrower gates. A setup
margin of 20 ps at the tree stage, tried with gates of 1,024, left the stage
at -44.95 ps and stopped the ECO on the same port buffer.

The scanner's gate
~~~~~~~~~~~~~~~~~~

The candidate copies now load on their own gated clock, opened by
``just_started``. On top of the gates of 64, the workload fell by another
2.35 mW: 0.89 mW in the registers' clock pins, 0.65 mW in the leaf buffers,
0.37 mW in the root and branch buffers, 0.13 mW in the gates and 0.27 mW in
logic and the registers' data. By unit, 1.02 mW of it is in the clock tree
and 0.42 mW in the scanners. Some of it is the build's own scatter, since
the top-four lists, which did not change, fell by 0.41 mW. The flow's setup
slack fell to +23.46 ps, at the distance pipeline's sum, with the descent's
registers and a descent gate's enable next (+26.14 to +28.33 ps).

``make equiv-rtl`` proves the RTL equal to the revision 1.4 RTL of d87c579
register by register. The job reads a library clock gate as the enable of
its registers and holds ``scan_en`` low, because the new gate opens for scan
shift where the old enable did not (tools/README.rst, Log excerpts). Without
the first, the job stopped on the gate's latch, which has no partner, and
with ``scan_en`` free it found the 752 copies different, as it should.

The tree's non-default rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the first two changes the route stage overflowed by 56 and 23 tracks,
over the second bound, in the same place as in release 1.5, east and south
of the east node stack. The tree builder gave its non-default rule (double
width and spacing) to half of the tree's levels, which were now 63 nets
against 34 in release 1.5, many of them through that column. With the rule
on the root nets alone (4 nets), the overflow fell to 39 and 11 tracks and
the hold buffers to 903, for 1.6 ps of setup.

Slower edges at the leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree aims at 33 ps at the registers. At 45 or 60 ps, fewer and smaller
leaf buffers saved 0.27 or 0.58 mW on top of the first two changes, and
1.47 mW on top of the gates alone, but the flow's setup slack fell by 11 or
5 ps, below what the 1.5 GHz rating needs with sign-off's 20 ps. It was not
kept.

Sign-off
--------

The layout of commit 69f6d0d gave SIGNOFF PASS in the whole
``make signoff --record`` of each rating, with the project's own checks,
and then in each rating's release run on the same build, whose record check
held the figures to the committed rows of ``runs/signoff.csv``. CI passed on
a clean clone of 9b7e45b in 11.5 minutes, and its flow rebuilt the final DEF
byte for byte. The two ratings ran side by side, each on
a build of its own in a checkout of its own, and their final DEFs were the
same file as that of the kept trial. The node bank read comes from the path
survey on each whole run's SS parasitics.

.. code-block:: text

    SIGNOFF PASS bachata_knn: 31 passed; not applicable: antenna, levels, record
    figures: ... cell_area_um2=11114 ... power_mw=108.68 period_ns=0.7407
             setup_slack_ns=0.10484 hold_slack_ns=0.000924 ... cell_power_mw=34.545
    SIGNOFF PASS bachata_knn_1500: 31 passed; not applicable: antenna, levels, record
    figures: ... cell_area_um2=11114 ... power_mw=120.62 period_ns=0.6667
             setup_slack_ns=0.030836 hold_slack_ns=0.000924 ... cell_power_mw=38.344
    release runs:
    SIGNOFF PASS bachata_knn: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS bachata_knn_1500: 32 passed; not applicable: antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.35 GHz
     - 1.5 GHz
   * - Setup at SS, ``func`` (goal)
     - +104.8 ps (30 ps)
     - +30.8 ps (20 ps)
   * - Setup at SS, ``shift``
     - +3.50 ns
     - +3.50 ns
   * - Hold at FF, both modes
     - +0.9 ps
     - +0.9 ps
   * - Result outputs against their budget
     - +193.7 ps
     - +119.7 ps
   * - Node bank read at SS (margin 30 ps at 1.5 GHz)
     - +104.3 ps
     - +30.3 ps
   * - Cells, of them hold buffers, spare cells
     - 75,768, 903, 396
     - as at 1.35 GHz
   * - Clock gates in the netlist
     - 414
     - as at 1.35 GHz
   * - SLVT share of the cells
     - 23.0%
     - 23.0%
   * - Cell area (goal)
     - 11,114 um2 (11,798)
     - 11,114 um2 (11,798)
   * - Static IR drop, VDD and VSS
     - 1.38% and 1.43%
     - 1.53% and 1.59%
   * - Sign-off workload power, of it SRAMs (estimate)
     - 108.7 mW, 74.1 mW
     - 120.6 mW, 82.3 mW
   * - Standard-cell power of the sign-off workload (bound)
     - 34.5 mW (35.5), release 1.5 39.5 mW
     - 38.3 mW (39.4), release 1.5 43.8 mW
   * - Own power runs: workload, idle, two lanes (cells)
     - 37.9, 1.7 and 11.8 mW (4.6%, 31.1%)
     - 42.1, 1.9 and 13.0 mW (4.5%, 31.0%)
   * - Flops behind clock gates
     - 99.0% (``clk`` 99.2%, ``hclk`` 91.8%)
     - as at 1.35 GHz
   * - Throughput, lane evaluations per cycle
     - 0.803
     - 0.803
   * - Coverage, mutants, faults
     - 100% and 99.4%, 29 of 30 and 20 of 20, 14 of 14
     - the same on the grade's cases, 15 of 15
   * - Overflow, first global route and before detailed routing
     - 39 and 11 tracks, 0 router violations
     - as at 1.35 GHz

``make equiv`` proved the final netlist equal to the RTL, and
``make equiv-rtl`` the RTL equal to that of d87c579. The LEF written from
the routed database is release 1.5's byte for byte, and the Liberty views,
the netlists, the SPEF, the GDS, the SDCs of both ratings and the three power
reports of each rating come from ``make handoff``.

The whole run of each rating was repeated from a clean clone of 93057a9,
with its own build folder, and both gave SIGNOFF PASS (31 passed, the record
check against the committed rows included) and OWN CHECKS PASS, with the
flow rebuilding the final DEF byte for byte. Sign-off's lock check has
nothing to compare outside the project's own folder there, so it was not
applicable. A first attempt failed both runs' faults check on a full disk,
because each clone held its build folder inside it, and the check copies
the project once for each fault. The repeat linked each build folder from
outside the clone.

Hold at FF fell from +2.2 to +0.9 ps on sign-off's extraction, where the
flow's own kept +2.1 ps. The node bank read keeps its 30 ps by 0.3 ps. By
the specification's rule the margin holds while the banks' access is at
most 218 + 0.31 / 1.1 = 218.3 ps, and the path fails above
218 + 30.31 / 1.1 = 245.6 ps. At 1.35 GHz it fails above 312.8 ps. The
release 1.5 layout kept its margin up to 237.4 ps. The IR drop
on ``VSS`` rose by 0.01 points at 1.5 GHz although the power fell, because
it peaks beside a node bank, whose assumed power did not change, so the
integration notes give the parent 0.1 mV less.

Where the power goes in release 1.6
-----------------------------------

The same breakdown on the final build, from the project's own power runs
and sign-off's workload:

.. include:: power-breakdown-1.6.rst

Against release 1.5, for the own workload run at 1.35 GHz and at 1.5 GHz:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - 1.5 at 1.35 GHz
     - 1.6 at 1.35 GHz
     - 1.5 at 1.5 GHz
     - 1.6 at 1.5 GHz
   * - Clock root and branch buffers
     - 1.21
     - 0.61
     - 1.34
     - 0.68
   * - Clock leaf buffers
     - 7.74
     - 7.43
     - 8.58
     - 8.25
   * - Clock gates
     - 5.52
     - 2.40
     - 6.13
     - 2.66
   * - Registers' clock pins
     - 11.02
     - 9.89
     - 12.24
     - 10.99
   * - Registers' data, scan and outputs
     - 7.18
     - 7.15
     - 7.98
     - 7.95
   * - Combinational logic
     - 7.48
     - 7.34
     - 8.31
     - 8.15
   * - Buffers from repair
     - 2.77
     - 2.81
     - 3.07
     - 3.12
   * - Hold buffers
     - 0.09
     - 0.04
     - 0.10
     - 0.05
   * - Leakage
     - 0.21
     - 0.21
     - 0.21
     - 0.21
   * - Standard cells
     - 43.21
     - 37.88
     - 47.95
     - 42.05

The clock network fell from 25.5 to 20.3 mW at 1.35 GHz, and the rest of
the block by 0.2 mW. By unit, the clock tree fell from 8.96 to 8.05 mW, the
scanners from 2.36 to 1.22 mW and the distance units from 17.83 to
16.03 mW. The idle run fell from 2.36 to 1.74 mW, of which the counters,
clocked while the query port is open, now take 0.5 mW.

The routed layout with its clock nets (``make picture``):

.. image:: ../doc/layout.png

Not run or not checked
----------------------

- The node bank read's margin is the project's own figure from the survey
  script on sign-off's parasitics, and it rests on the typical-only SRAM
  views with their 10% derate.
- The power figures rest on one simulation of each run, from random flop
  values (seed 1). The SRAMs' power is an estimate that does not follow
  activity.
- The trials ran one build each, at one thread count, and the slow-leaves
  trial on gates alone at ``THREADS`` 7. Overflow and slack move by tens of
  tracks and several ps between builds of the same structure.
- The counters' gates, the distance pipeline's ring and threshold-voltage
  swaps were weighed in the plan and not built.
- The gate benches run as extra benches, which a release run does not
  count, and their faults are judged by their make targets.
- The views were not read at a parent, and the parent's own IR drop with
  four copies was not computed.
