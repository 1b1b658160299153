Runs
====

One row for each run that decided something. Slacks are at the slow corner
(SS) for setup and the fast corner (FF) for hold, in ps. Flow figures before
sign-off come from the layout tool's own timing with estimated or extracted
parasitics, and sign-off figures from the sign-off command on its own
extraction. Figures that touch the SRAMs rest on their typical-only Liberty
and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow (tracks)
     - DRC
     - Cell area (um2)
     - Cells
   * - `model-throughput`_
     - deca86e
     - model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `first-layout`_ (synthesis)
     - d6c8c47
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,446
     - 68,378
   * - `first-layout`_ (placement)
     - d6c8c47
     - global route
     - +52.8
     - 0
     - n/a
     - 68
     - n/a
     - 17,222
     - 75,380
   * - `signoff-1`_ (flow)
     - d4ca3f3
     - detailed route
     - +1.4
     - 0
     - +10.0
     - 171
     - 0 (router)
     - 11,808
     - 81,730
   * - `signoff-1`_ (sign-off)
     - d4ca3f3
     - whole sign-off
     - +15.3
     - 0
     - +2.1
     - 171
     - 576 (deck)
     - 11,808
     - 81,730
   * - `signoff-1`_ (rebuilt)
     - 0a14244
     - detailed route, logic checks
     - +23.0
     - 0
     - +10.0
     - n/a
     - n/a
     - n/a
     - n/a
   * - `electrical-repair`_ (sign-off)
     - 2a0d36f, with the slew repair
     - slack and electrical
     - +30.5
     - 0
     - +2.4
     - n/a
     - n/a
     - n/a
     - n/a
   * - `power-grid`_ (flow)
     - 2a0d36f, with the new grid
     - detailed route
     - +8.6
     - 0
     - +1.35
     - 108
     - 0 (router)
     - n/a
     - n/a
   * - `power-grid`_ (sign-off)
     - 2a0d36f, with the new grid
     - ir and drc
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (deck)
     - n/a
     - n/a
   * - `signoff-2`_ (first build)
     - 3b9a4c0
     - whole sign-off
     - +57.0
     - 0
     - -3.1
     - n/a
     - 0 (deck)
     - 11,774
     - 80,779
   * - `signoff-2`_ (final build)
     - 4bd1c05
     - whole sign-off, SIGNOFF PASS
     - +31.8
     - 0
     - +11.7
     - 144 (adjusted capacity)
     - 0 (deck)
     - 12,009
     - 84,748
   * - `congestion`_ (before)
     - 297cb1b
     - detailed route
     - +23.6
     - 0
     - +11.7
     - 243 / 144 (adjusted capacity)
     - 0 (router)
     - 12,009
     - 84,748
   * - `congestion`_ (after)
     - 297cb1b with the fix
     - detailed route
     - +29.3
     - 0
     - +2.6
     - 210 / 127 (adjusted capacity)
     - 0 (router)
     - 12,046
     - 84,688
   * - `eco`_
     - 297cb1b with the ECO stage
     - ECO, sign-off timing
     - +26.3
     - 0
     - +5.5
     - 243 / 144 (adjusted capacity)
     - 0 (router)
     - 11,765
     - 80,690
   * - `signoff-3`_
     - bb86d52
     - whole sign-off, SIGNOFF PASS
     - +35.9
     - 0
     - +6.7
     - 208 / 128 (adjusted capacity)
     - 0 (deck)
     - 11,798
     - 80,886
   * - `release-1.0`_
     - 73f4295
     - whole sign-off and release run, SIGNOFF PASS, hand-off
     - +35.9
     - 0
     - +6.7
     - 208 / 128 (adjusted capacity)
     - 0 (deck)
     - 11,798
     - 80,886

   * - `hold-buffers`_ (hold-d)
     - 39a04a3
     - ECO, sign-off slack check
     - +43.9
     - 0
     - +3.9
     - 312 / 127 (adjusted capacity)
     - 0 (router)
     - n/a
     - 76,599
   * - `congestion`_ (cong-t)
     - b6d2233 with the floorplan of 85ad811
     - ECO, sign-off power and drop
     - +15.6 (flow)
     - 0
     - +7.1 (flow)
     - 10 / 7 (adjusted capacity)
     - 0 (router)
     - 11,645
     - 79,268

   * - `signoff-4`_
     - 85ad811
     - whole sign-off, all but the views passed
     - +36.7
     - 0
     - +3.2
     - 35 / 17 (adjusted capacity)
     - 0 (deck)
     - 11,313
     - 74,526

   * - `release-1.1`_
     - a520a25
     - whole sign-off and release run, SIGNOFF PASS, hand-off
     - +36.7
     - 0
     - +3.2
     - 35 / 17 (adjusted capacity)
     - 0 (deck)
     - 11,313
     - 74,526

   * - `change-1.2`_
     - 416bcbd
     - change request, specification to RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - `respin-1.2`_
     - 74d24d2
     - whole flow from the 1.2 RTL through detailed routing
     - +1.5 (flow)
     - 0
     - +2.2 (flow)
     - 442 / 389 (adjusted capacity)
     - 0 (router)
     - n/a
     - 77,418

   * - `signoff-5`_
     - 23f3126
     - release 1.2 layout (change on 1.1), whole sign-off, SIGNOFF PASS
     - +34.8
     - 0
     - +2.7
     - 35 / 17 (release 1.1's)
     - 0 (deck)
     - 11,349
     - 74,949

   * - `release-1.2`_
     - 1b5078c
     - whole sign-off and release run, SIGNOFF PASS, hand-off
     - +34.8
     - 0
     - +2.7
     - 35 / 17 (release 1.1's)
     - 0 (deck)
     - 11,349
     - 74,949

   * - `floorplan-1.3`_ (respin measured)
     - 74d24d2
     - whole flow, release 1.1's floorplan
     - +16.0 (tree)
     - n/a
     - n/a
     - 299 / 442 (placement, first)
     - n/a
     - n/a
     - 77,418

   * - `floorplan-1.3`_ (arrangements A to O)
     - 7ab2538 and scratch copies
     - tree and first global route
     - +9.2 to +25.2 (tree)
     - n/a
     - n/a
     - 9 to 297 / 37 to 358 (placement, first)
     - n/a
     - n/a
     - n/a

   * - `floorplan-1.3`_ (1.1 RTL margin build)
     - 3364a60
     - whole flow from a520a25's RTL through detailed routing
     - +37.0 (flow)
     - n/a
     - n/a
     - 58 / 13 (first, repaired)
     - 0 (router)
     - n/a
     - n/a

   * - `floorplan-1.3`_ (adjustment 0.30 margin build)
     - 3364a60
     - global route and its repair
     - +33.7 (global routes)
     - n/a
     - n/a
     - 286 / 88 (first, repaired)
     - n/a
     - n/a
     - n/a

   * - `equiv-1.2`_
     - 1b5078c
     - release 1.2 build, whole and release runs side by side, SIGNOFF PASS
     - +34.8
     - 0
     - +2.7
     - 35 / 17 (release 1.1's)
     - 0 (deck)
     - 11,349
     - 74,949

   * - `signoff-6`_
     - 3364a60
     - release 1.3 layout, whole sign-off, SIGNOFF PASS
     - +43.8
     - 0
     - +2.0
     - 70 / 24 (first, repaired)
     - 0 (deck)
     - 11,490
     - 76,381

   * - `release-1.3`_
     - b020f53
     - whole sign-off and release run, SIGNOFF PASS, hand-off
     - +43.8
     - 0
     - +2.0
     - 70 / 24 (first, repaired)
     - 0 (deck)
     - 11,490
     - 76,381

   * - `change-1.4`_
     - a23832c
     - gate-level plan, reviewed, and placement estimate
     - +51.6 (flag)
     - n/a
     - +29.1 (scan hop)
     - n/a
     - n/a
     - n/a
     - n/a

   * - `eco-1.4-trials`_
     - 89b0533
     - routing method and spare choice on scratch ECOs, sign-off slack
     - +43.8
     - 0
     - +2.0
     - n/a (21 nets routed again)
     - 0 (router)
     - 11,490
     - 76,381

   * - `release-1.4`_
     - c980aac
     - whole sign-off of both configurations and their release runs, SIGNOFF PASS, hand-off
     - +43.8
     - 0
     - +2.0
     - 70 / 24 (1.3 layout)
     - 0 (deck)
     - 11,490
     - 76,381

   * - `signoff-7`_
     - ffd6fdb
     - whole sign-off of the revision 1.4 RTL's layout, SIGNOFF PASS, own checks, equivalence with the RTL, hand-off
     - +44.3
     - 0
     - +2.5
     - 49 / 17 (first, repaired)
     - 0 (deck)
     - 11,416
     - 75,430

   * - `speed-1.5-survey`_ (1.5 GHz)
     - ec348d6
     - clock tree and its repair, clk at 666.7 ps
     - +3.95
     - 0
     - +5.91
     - n/a
     - n/a
     - 11,510
     - 76,851

   * - `release-1.5`_ (baseline, 1.5 GHz)
     - b99534b
     - routed and ECO'd at 666.7 ps, unchanged RTL and flow
     - +27.51
     - 0
     - +5.08
     - 46 / 15
     - 0 (router)
     - 11,531
     - 76,823

   * - `release-1.5`_ (node banks' clock, kept)
     - 76d7597
     - routed and ECO'd at 666.7 ps
     - +34.92
     - 0
     - +3.01
     - 106 / 20
     - 0 (router)
     - 11,504
     - 76,565

   * - `release-1.5`_ (scanner change, not kept)
     - 76d7597 and the scanner change
     - routed and ECO'd at 666.7 ps
     - +9.71
     - 0
     - +2.23
     - 67 / 30
     - 0 (router)
     - 11,567
     - 77,018

   * - `release-1.5`_ (collector hold multiplexer, not kept)
     - 76d7597 and the synthesis change
     - routed and ECO'd at 666.7 ps
     - +36.64
     - 0
     - +2.03
     - 97 / 45
     - 0 (router)
     - 11,584
     - 77,723

   * - `release-1.5`_ (1.5 GHz)
     - 6d50e27
     - whole sign-off and release run of the 1.5 GHz rating, SIGNOFF PASS, own checks
     - +38.6
     - 0
     - +2.2
     - 106 / 20
     - 0 (deck)
     - 11,504
     - 76,565

   * - `release-1.5`_ (1.35 GHz)
     - 6d50e27
     - whole sign-off and release run of the 1.35 GHz rating on the same layout, SIGNOFF PASS, own checks, equivalence, hand-off
     - +112.6
     - 0
     - +2.2
     - 106 / 20
     - 0 (deck)
     - 11,504
     - 76,565

   * - `release-1.6`_ (gates of 1,024)
     - 272d8b1 and the synthesis change
     - routed and ECO'd at 666.7 ps
     - +12.41
     - 0
     - +2.01
     - 37 / 9
     - 0 (router)
     - 11,209
     - 76,698

   * - `release-1.6`_ (gates of 1,024 and the scanner's gate)
     - 272d8b1 and both changes
     - tree stage at -77.65, ECO stopped on a port buffer
     - n/a
     - n/a
     - n/a
     - 208 / 34
     - n/a
     - n/a
     - n/a

   * - `release-1.6`_ (gates of 64)
     - 272d8b1 and the synthesis change
     - routed and ECO'd at 666.7 ps
     - +29.01
     - 0
     - +2.61
     - 142 / 31
     - 0 (router)
     - 11,182
     - 76,058

   * - `release-1.6`_ (gates of 64 and the scanner's gate)
     - 272d8b1 and both changes
     - routed and ECO'd at 666.7 ps
     - +23.46
     - 0
     - +3.38
     - 56 / 23
     - 0 (router)
     - 11,118
     - 75,872

   * - `release-1.6`_ (and slew aims of 45 and 60 ps, not kept)
     - as above, with the tree's slew aim
     - routed and ECO'd at 666.7 ps
     - +12.05, +18.06
     - 0
     - +2.30, +2.14
     - 59 / 26, 46 / 19
     - 0 (router)
     - 11,108, 11,107
     - 75,914, 76,090

   * - `release-1.6`_ (rule on root nets, kept)
     - 719e6f4
     - routed and ECO'd at 666.7 ps
     - +21.85
     - 0
     - +2.13
     - 39 / 11
     - 0 (router)
     - 11,114
     - 75,768

   * - `release-1.6`_ (1.5 GHz)
     - 69f6d0d
     - whole sign-off and release run of the 1.5 GHz rating, SIGNOFF PASS, own checks
     - +30.8
     - 0
     - +0.9
     - 39 / 11
     - 0 (deck)
     - 11,114
     - 75,768

   * - `release-1.6`_ (1.35 GHz)
     - 69f6d0d
     - whole sign-off and release run of the 1.35 GHz rating on the same layout, SIGNOFF PASS, own checks, equivalence, hand-off; both whole runs repeated from clean clones of 93057a9, SIGNOFF PASS
     - +104.8
     - 0
     - +0.9
     - 39 / 11
     - 0 (deck)
     - 11,114
     - 75,768

   * - `release-1.7`_ (clear on the synchronized reset, SRAM corner derates)
     - 9d56e6f
     - whole sign-off of both ratings and the 1.5 GHz release run, SIGNOFF PASS; not kept, stream outputs 462 to 579 ps after rst_n at SS
     - +107.4 (1.35 GHz), +33.4 (1.5 GHz)
     - 0
     - +1.0
     - 69 / 15
     - 0 (deck)
     - 11,209
     - 76,475

   * - `release-1.7`_ (bounds on the port clears, trials)
     - 9d56e6f and flow changes
     - routed and ECO'd at 666.7 ps, six builds
     - -54.97 to +17.86
     - n/a
     - +1.02 to +2.64
     - 48 / 18 to 110 / 32
     - 0 (router)
     - n/a
     - n/a

   * - `release-1.7`_ (clear gate, bound from placement)
     - 789ca15
     - whole sign-off of both ratings: SIGNOFF PASS at 1.35 GHz, SIGNOFF FAIL at 1.5 GHz on the 20 ps setup goal
     - +93.1 (1.35 GHz), +19.1 (1.5 GHz)
     - 0
     - +2.0
     - 106 / 29
     - 0 (deck)
     - 11,125
     - 76,125

   * - `release-1.7`_ (ECO setup target, kept, 1.5 GHz)
     - 968aef1
     - whole sign-off of the 1.5 GHz rating, 30 of 31 checks passed, the 20 ps setup goal missed and pending, own checks
     - +19.1
     - 0
     - +2.0
     - 106 / 29
     - 0 (deck)
     - 11,126
     - 76,125

   * - `release-1.7`_ (ECO setup target, kept, 1.35 GHz)
     - 968aef1
     - whole sign-off and release run of the 1.35 GHz rating on the same layout, SIGNOFF PASS, own checks, equivalence, hand-off
     - +93.1
     - 0
     - +2.0
     - 106 / 29
     - 0 (deck)
     - 11,126
     - 76,125

Cells are standard cells without taps, fill or macros. The placed cell area
includes the scan flops and the repair buffers, the routed cell area is the
sign-off command's figure.

.. _model-throughput: model-throughput.rst
.. _first-layout: first-layout.rst
.. _signoff-1: signoff-1.rst
.. _electrical-repair: electrical-repair.rst
.. _power-grid: power-grid.rst
.. _signoff-2: signoff-2.rst
.. _congestion: congestion.rst
.. _eco: eco.rst
.. _signoff-3: signoff-3.rst
.. _release-1.0: release-1.0.rst
.. _hold-buffers: hold-buffers.rst
.. _signoff-4: signoff-4.rst
.. _release-1.1: release-1.1.rst
.. _change-1.2: change-1.2.rst
.. _respin-1.2: respin-1.2.rst
.. _signoff-5: signoff-5.rst
.. _release-1.2: release-1.2.rst
.. _floorplan-1.3: floorplan-1.3.rst
.. _equiv-1.2: equiv-1.2.rst
.. _signoff-6: signoff-6.rst
.. _release-1.3: release-1.3.rst
.. _change-1.4: change-1.4.rst
.. _eco-1.4-trials: eco-1.4-trials.rst
.. _release-1.4: release-1.4.rst
.. _signoff-7: signoff-7.rst
.. _speed-1.5-survey: speed-1.5-survey.rst
.. _release-1.5: release-1.5.rst
.. _release-1.6: release-1.6.rst
.. _release-1.7: release-1.7.rst
