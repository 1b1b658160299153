Slew repair after the clock tree
================================

The routed build met timing but failed the slew limit of 320 ps at every
corner. We ran the sign-off command's slack and electrical checks on a fresh
build of the unchanged flow::

    fail slew/func/SS: 22 pins over; worst hold8965/Y 0.3469 ns (at most 0.32),
    g_lane[1].u_lane.u_distance.out_address[6]$_DFFE_PP_/SE 0.3417 ns (at most 0.32)
    fail slew/func/FF: 15 pins over; worst g_lane[1].u_lane.u_distance.out_address[6]$_DFFE_PP_/SE 0.3352 ns

Causes
------

The pins fell into two groups. Most were on the ``scan_en`` tree. A BUFx2
drove a 154 um net into eight tree buffers, and one leaf net of 197 um
reached 66 loads, of which a cluster of 20 flops of lane 1 stood about
130 um from the rest. ``scan_en`` is constant in functional mode, so no
timing repair sees these nets, and the repairs after placement sized their
buffers down freely. The slew stays high at the fast corner too, because the
wire dominates it. The others were hold buffers (HB1xp67) that drive the
write data of two point banks 45 um apart. The route stage puts them in on
global routes, and the extracted wires read slower. The loader's root gate
enable, which had been over in an earlier build, read 170 ps here.

Fix
---

``flow/electrical.tcl`` runs ``repair_design`` with a slew margin of 20% and a
capacitance margin of 10%, with the case analysis on ``scan_en`` lifted. The
clock tree stage runs it once before timing repair (42 slew violations
mended), and the route stage runs it on the global routes before timing repair
(51) and once more after hold repair (13). No ECO on the routed database was
needed.

Results
-------

Slacks are the sign-off command's, with setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Build
     - Pins over at SS
     - Worst slew at SS (ps)
     - Setup (ps)
     - Hold (ps)
   * - Before
     - 22
     - 347 (hold8965/Y)
     - +37.4
     - +3.1
   * - After
     - 0
     - 238 (u_counters._1656_/B)
     - +30.5
     - +2.4

The flow's own figures at route moved from +29.47 to +25.76 ps of setup and
from +4.35 to +5.11 ps of hold. The routed core is 73.1% used, with 11,952 um2
of standard cells and taps and 5,969 um2 of macros.

Only the slack and electrical checks were run on this build. Hold at FF is
still thin and is set by the point banks' write data, whose timing rests on
the typical-only SRAM model, so it is an estimate.
