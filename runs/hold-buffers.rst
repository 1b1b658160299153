Hold buffers by cause
=====================

Release 1.0 placed 80,886 cells, and 6,868 of them were hold buffers. We read
the final netlist of that build back, followed each chain of delay cells to
the pins that it feeds, and sorted the buffers by endpoint kind. The report
is now written on every build (``scripts/hold_buffers.py``, run by
``make eco`` into ``eco/hold_buffers.rpt``), and ``make check-flow`` fails
above 2,500 (``hold_buffer_limit`` in flow/settings.tcl). Release 1.0 read as
follows (the stage lists did not exist then, so the buffers named by the
ECO count under eco and all others under cts)::

    endpoint kind      cts   route     eco   total    pins
    scan input        5003       0       3    5006    4053
    data input        1051       0       0    1051     766
    macro pin            5       0       0       5       5
    other              802       0       4     806     693
    total             6861       0       7    6868

    scan links (SI pins)                  direct  behind buffers
    from a flop on the same clock net       6946             286
    from a flop on another clock net        4651            4347

Cause
-----

Three quarters of the buffers sat on scan inputs, and almost all of those
links came from a flop behind another clock gate. The chains were ordered by
location alone, so neighbours in a chain hung on different gated branches,
and every such link saw the skew between two branches. Links between flops
on one leaf clock net needed a buffer only in 286 cases out of 7,232. The
second cause was the margin. The route stage repaired hold on global-route
estimates with 7 ps in hand at every endpoint, although sign-off's
extraction differs from the flow's by up to 6.4 ps only on the banks' write
data and by 1.9 ps on scan inputs (runs/eco.rst).

Fix
---

- flow/scan_stitch.tcl keeps the flops behind one clock gate together. The
  groups follow a serpentine of their centres, each group in serpentine
  order, and a group is turned round where that brings its first flop nearer
  to the last flop before it. Chains 0 to 14 stay on ``clk`` and 15 on
  ``hclk``, chains are cut at equal lengths (1,058 and 376 flops), and the
  synchronizer rule is unchanged. Scan wire at placement fell from 40.5 to
  34.2 mm.
- Hold is repaired at the clock tree stage with 2 ps in hand
  (``hold_margin``) and 7 ps at the bank clock pins (``bank_hold_margin``,
  applied as a larger hold uncertainty on those pins by flow/margins.tcl
  during repair only).
- The route stage no longer repairs hold on global routes. The ECO repairs
  what the extracted wires show, with the same margins.
- The route stage repairs setup to 20 ps (``route_setup_margin``), because
  without it the routed block kept 11 ps at SS.

Trials
------

All builds start from the synthesized netlist of b6d2233 and run to the ECO
at a fixed thread count. Hold buffers are every cell of the final netlist
that timing repair or the ECO named as one, since setup repair also adds a
few where its moves take hold slack. The commit that brought the group
stitch quoted 1,969 for hold-d, from a first version of the report that
missed those. Overflow is the route stage's. Setup and
hold are the flow's own figures after the ECO, in ps.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Hold buffers
     - Setup SS
     - Hold FF
     - Overflow first / after repair
   * - build (release 1.0)
     - none
     - 6,868
     - +28.4
     - +7.1
     - 208 / 128
   * - hold
     - group stitch, margins 2 and 7 ps
     - 3,725 (1,671 from hold repair on global routes)
     - +11.5
     - +7.6
     - 312 / 186
   * - hold-a
     - as hold, no hold repair on global routes
     - 2,074 (ECO 22)
     - +10.9
     - +3.7
     - 312 / 185
   * - hold-b
     - as hold, tree skew bound 20 ps
     - 3,630
     - +13.8
     - +3.2
     - 335 / 193
   * - hold-c
     - as hold-a, skew bound 20 ps, setup margin 20 ps
     - 1,987
     - +47.5
     - +3.0
     - 335 / 154
   * - hold-d
     - as hold-a, setup margin 20 ps
     - 2,075
     - +38.2
     - +3.8
     - 312 / 127
   * - hold-e
     - as hold-d, links reordered by clock arrival
     - 2,044
     - +31.0
     - +3.5
     - 295 / 170

In build ``hold`` every endpoint ended with at least 7.6 ps of hold on the
extracted wires, although repair aimed at 2 ps, and 1,671 of its buffers came
from the route stage. Without that repair (hold-a) the ECO found 22
endpoints to mend. By kind, hold-d held 706 buffers on scan inputs, 786 on
data inputs, 3 at macro pins and 580 on other pins. The skew bound (hold-b,
hold-c) saved about 90 cells and
added setup, but raised the first global route's overflow, so it was not
taken. Sign-off's timing check on hold-d (``signoff run --only
slack,electrical``) read setup +43.9 ps at SS and hold +3.9 ps at FF, and
both checks passed.

Build hold-e tried the last step that the group stitch leaves open: with the
tree built, each chain's groups were reordered four at a time so that a link
launches no earlier than it captures, with each ps of lateness priced as
10 um of scan wire. It moved 6,903 scan inputs but cut only 31 buffers, and
the overflow after repair rose from 127 to 170, so the links between groups
stay where location puts them. The arrivals that the tree stage estimates
did not predict which links the extracted wires fail.

The figures of the released layout, which adds the floorplan changes of
runs/congestion.rst, are in runs/release-1.1.rst.
