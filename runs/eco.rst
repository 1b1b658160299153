Timing ECO and hold margin
==========================

Until this run the route stage repaired hold on global-route estimates with
15 ps in hand, and the routed database went straight to the GDS. About a
tenth of the placed cells were hold buffers (10,762 of 84,748). The margin
had been raised from 10 to 15 ps after `signoff-1`_ and `signoff-2`_, because
the point banks' write data and the fabric-side scan inputs read faster once
extracted. Most of that margin was paid on endpoints that never needed it.

The flow now has an ECO stage (``make eco``) between routing and the GDS.
It reads ``route/routed.odb``, extracts the routed wires, times both modes at
SS and FF, and routes the nets that it changes again. The route stage keeps
only what the flow's own extraction and sign-off's disagree on, and the ECO
repairs the rest on extracted wires.

All figures come from the build folder ``build`` (``/var/cache/bachata/eco``).
Before is commit 297cb1b as built there. After is 297cb1b with the changes of
this record, built from synthesis to the ECO with ``make THREADS=4 eco``.

Extraction difference
---------------------

We compared the flow's extraction with sign-off's on the same layout (the
build of 297cb1b). The flow's slacks come from the layout tool's timer with
the route stage's SPEF, in both modes at FF, and sign-off's from
``signoff run --only timing`` (``build/signoff/base-timing``, table
``timing/MODE/FF/sta.tsv``). Over the 25,811 hold endpoints with less than
40 ps of slack, sign-off read 0.7 ps less than the flow at the median and
6.6 ps less at most. The paths that had needed the margin read as follows,
in ps (sign-off less flow, same figures in both modes):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Median
     - Worst
     - Worst endpoint (flow, sign-off)
   * - Point banks' write data
     - 280
     - -1.85
     - -4.70
     - ``g_point_bank[7].u_ram.u_macro/wd_in[60]`` (24.27, 19.57)
   * - Node banks' write data
     - 62
     - -2.88
     - -6.40
     - ``g_node_bank[3].u_ram.u_macro/wd_in[22]`` (36.30, 29.90)
   * - Fabric-side scan inputs (``u_regs``)
     - 356
     - -0.51
     - -1.85
     - ``u_regs.snapshot[129]$_DFFE_PP_/SI`` (26.85, 25.00)
   * - All
     - 25,811
     - -0.71
     - -6.60
     - ``g_lane[5].u_lane.context_query[78]$_DFFE_PP_/SI`` (32.79, 26.19)

The 11 ps that the old comment in ``flow/settings.tcl`` gave is the step from
global-route estimates to extraction, which the ECO now sees directly. Only
the 6.6 ps between the two extractions is left to a margin, so
``hold_margin`` (clock tree and route stages) and the ECO's hold target
``eco_hold_target`` are both 7 ps.

ECO stage
---------

Each round extracts the wires, times the scenes SS, FF, shift_SS and
shift_FF, and writes the failing endpoints to ``eco/roundN/``
(``hold.tsv``, ``setup.tsv``, ``electrical.tsv``). ``scripts/eco_changes.py``
turns them into ``eco/roundN/changes.txt`` and a one-line summary. A hold
endpoint under the target gets the smallest delay cell (HB1 to HB4) whose
least delay at FF covers the miss, as long as its largest delay at SS leaves
10 ps of the endpoint's setup slack. Setup misses and slew or load misses
size a driver one step up. Delay cells go in before the load pin, only the
new and resized cells are legalized, the touched nets lose their wires, and
the router takes them again after an incremental global route. Fill goes
back in at the end.

The rebuilt route stage left two end-of-line violations on M2 at
``g_lane[3].u_lane.u_distance.product_cross[24]$_DFFE_PP_``. Routing the net
again did not clear them, so the ECO moved the flop one site and routed its
nets anew::

    eco: g_lane\[3\].u_lane.u_distance.product_cross\[24\]$_DFFE_PP_ moved one site for the router
    eco: 6 nets with router violations are routed again
    [INFO DRT-0199]   Number of violations = 0.

Round 1 changed seven endpoints, three of them point-bank write data, and
round 2 found nothing left::

    round 1: 7 delay cells at 7 hold endpoints, 0 cells sized for setup, 0 for slew or load
      hold HB1xp67_ASAP7_75t_L: 7
    round 2: 0 delay cells at 0 hold endpoints, 0 cells sized for setup, 0 for slew or load

The worst of them, ``g_point_bank[5].u_ram.u_macro/wd_in[52]``, read
-3.57 ps at route, and sign-off reads +25.5 ps there after the ECO. The
ECO's own timing then ends at +7.08 ps hold at FF and +19.16 ps setup at SS,
and sign-off reads +5.5 ps and +26.3 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 297cb1b
     - 297cb1b with the ECO
   * - Hold buffers
     - 10,762
     - 6,700 (6,693 from repair, 7 from the ECO)
   * - Placed cells, taps and fill left out
     - 84,748
     - 80,690
   * - Cell area (um2)
     - 12,009
     - 11,765
   * - Standard-cell power, workload at TT (mW)
     - 44.2
     - 43.97
   * - WNS at SS, sign-off (ps)
     - +31.8
     - +26.3
   * - Hold at FF, sign-off, both modes (ps)
     - +11.7
     - +5.5
   * - Sign-off timing (``--only timing``)
     - 4 of 8 checks run, all passed
     - 8 of 8 passed
   * - Router violations
     - 0
     - 0 (2 at route, cleared by the ECO)

The sign-off runs are ``build/signoff/base-timing`` and
``build/signoff/eco-timing``. The second ends as follows, PARTIAL because
only the timing checks were run::

    PASS  slack        42 of 42 items passed, 708 s
    PASS  sdc          21 of 21 items passed, 1945 s
    figures: period_ns=0.7407 setup_slack_ns=0.026293 hold_slack_ns=0.005515 timed_endpoints=70815 exceptions=16 excepted_endpoints=5236 max_delays_ns=5.7407
    SIGNOFF PARTIAL bachata_knn (not signed off): 8 passed; not run: lock, design, bench, ...

Power after the ECO comes from ``make power-reports`` on the same build, with
idle at 5.4% and the two-lane run at 31.5% of the workload's standard-cell
power. Power before is the hand-off report of 297cb1b's build
(``build/handoff/bachata_knn_power_workload.rpt``, 89.37 mW in all, of which
45.18 mW are macros). ``make check-flow`` passes (0 listed) and ``make equiv``
ends EQUIVALENT on the final netlist. At 4 threads the route stage took
1.5 minutes and the ECO under 3 minutes, and the flow from synthesis
through the ECO took under 6 minutes. The sign-off timing run took
32 minutes with 4 jobs.

Not checked
-----------

The before run of sign-off was stopped after its parasitics, electrical,
slack and corners checks had passed, so its exceptions, clocks, constrained
and sdc checks were not seen again for 297cb1b (they passed in
`signoff-2`_). No whole ``make signoff`` was run on the new build, so DRC,
LVS, IR drop and antennas of the ECO's layout are not checked, nor the scan
shift, reset and share checks of ``make own-checks``. CI was not run as a
whole. The setup and slew branches of the change list had nothing to do in
this run and are untried on a real miss. Macro timing rests on the SRAMs'
typical-only Liberty and is an estimate.

.. _signoff-1: signoff-1.rst
.. _signoff-2: signoff-2.rst
