Release 1.4
===========

Release 1.4 is commit c980aac. It is a metal-only ECO on the release 1.3
layout for the change request of `change-1.4`_: result bit 46 is the
approximate flag, and ``INFO`` reads 0x1408. The layout has its own sign-off
configuration, ``signoff/bachata_knn_eco14.toml``, and the main
configuration still signs off the 1.3 layout.

A clean clone of c980aac, with an empty build folder, was taken through
these runs, one after the other:

1. ``make THREADS=8 gds views synth patched eco14 eco14-views eco14-synth``.
   This builds the 1.3 layout by the flow, checks its database, DEF and
   netlist against ``eco/release_1_3.sha256``, runs the ECO on a copy and
   writes both layouts' views.
2. ``make THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff``: release
   1.2's base build and its hash check, the whole sign-off of the main
   configuration and its own checks, then the whole sign-off of the ECO
   configuration and its own checks on the ECO'd netlist.
3. ``make THREADS=8 SIGNOFF_JOBS=8 release-run``: the release run of the main
   configuration, then that of the ECO configuration.
4. ``make THREADS=8 handoff``, the hand-off of the ECO'd layout.

The first step took 6.5 minutes, the second 77 minutes and the third 60
minutes. The clone's ECO'd database, DEF, netlist, change list and spare
table are byte for byte those of the ECO built on the same 1.3 database in
the working build.

The release runs held the views, the change list and the spare table
(rebuilt), the figures of ``runs/signoff.csv`` (record, 17 figures each, the
ECO configuration's rows written by the whole run with ``--record``), the 11
goals and the six faults of each configuration. In the ECO configuration's
release run, ``equiv`` took 1,673 s and ``rtl`` 1,532 s, and both passed. The rebuilt 1.3 database, DEF and netlist
matched the release 1.3 hashes, so the ECO started from the released layout.

Verdicts
--------

::

    make signoff, main:   SIGNOFF PASS bachata_knn: 31 passed; not applicable:
                          antenna, levels, record
                          OWN CHECKS PASS
    make signoff, ECO:    SIGNOFF PASS bachata_knn-eco14: 31 passed; not
                          applicable: antenna, levels, record
                          OWN CHECKS PASS (own-checks-eco14)
    make release-run, main: SIGNOFF PASS bachata_knn: 32 passed; not
                          applicable: antenna, levels
    make release-run, ECO: SIGNOFF PASS bachata_knn-eco14: 32 passed; not
                          applicable: antenna, levels
    make handoff:         exit 0, every view of the ECO'd layout written

Change list in short
--------------------

``eco/release_1_4_changes.txt`` lists every edit with its reason, and
sign-off holds it equal to the build.

.. list-table::
   :header-rows: 1

   * - Part
     - Spare cells
     - Edits
   * - Approximate flag
     - ``spare_03_nor2_0``, ``_nor2_1``, ``_nand2_0``, ``_inv_0``,
       ``_inv_1``, ``_nand2_1``
     - 11 inputs cut from ``spare_03_low`` and put on the five D nets of
       output register bits 28:24 and on 5 new nets
   * - Flag flop
     - ``spare_02_flop``
     - D on the flag, clock moved from its spare leaf to
       ``u_results._0074_``, QN on a new net that drives the port inverter
       ``_7678_`` in place of the old bit-46 flop
   * - Scan
     - the flag flop
     - SI on the QN of ``result_tdata[119]``, SE on that flop's scan enable
       net, and the next flop's SI on the flag flop's QN
   * - ``INFO`` bit 9
     - ``spare_10_tielo``
     - ``u_regs._1390_`` B moved from its high tie to ``spare_10_low``
   * - ``INFO`` bit 10
     - ``spare_10_tiehi``
     - ``u_regs._1391_`` B moved from its low tie to a new net of the spare
       high tie
   * - Old ties
     -
     - ``net291`` and ``net271`` removed, so the ties' outputs are open

The ECO script routed the 21 nets whose pins changed, with every other
signal net's wiring held as special wiring, and found 0 router violations.
No cell was added, removed, resized or moved; the script compares every
cell's type, place and orientation with the 1.3 database and stops on a
difference.

Frozen figures
--------------

::

    PASS  frozen       9 of 9 items passed
        base_layers, ports, pins, pin_order, outline: 0 changes
        layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
    cells_added=1 cells_removed=2 cells_resized=0 cells_moved=0
    nets_rerouted=23

The check counts only cells with a connected pin. The spare high tie of
group 10 had no net before the change, so it counts as added, and the two old
revision ties have none after it, so they count as removed. Their places and
types are unchanged, which ``base_layers`` and the script both hold. The 23
rerouted nets are the 21 routed again and the two old tie nets.

Spare cells
-----------

Nine of the 396 spare cells are used: six gates of group 03, the flop of
group 02, and the two ties of group 10, whose low net now also holds
``INFO`` bit 9. ``eco/spare_cells_1_4.csv`` marks them with their use. 387
are left, among them 35 flops and the whole of the other 33 groups.

Before and after
----------------

Release 1.3 figures are those of the main configuration's whole run on the
same clone, which repeats `release-1.3`_.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup at SS, func / shift
     - +43.8 ps / +3.47 ns
     - +43.8 ps / +3.47 ns
   * - Hold at FF
     - +2.0 ps
     - +2.0 ps
   * - Cell area
     - 11,490.4 um2
     - 11,490.4 um2
   * - Standard-cell power (sign-off workload)
     - 39.01 mW
     - 39.02 mW
   * - Total power
     - 113.20 mW
     - 113.20 mW
   * - Wire length
     - 602,657 um
     - 602,759 um
   * - Vias
     - 804,334
     - 804,386
   * - IR drop, VDD / VSS
     - 1.38% / 1.78%
     - 1.38% / 1.78%
   * - Scan chains
     - 15 of 1,058 and one of 376
     - 14 of 1,058, chain 13 of 1,059 (odd parity) and one of 376
   * - Nets rerouted against 1.3
     - 
     - 23 (21 routed again, 2 removed)

The block's worst setup and hold paths did not change. The new paths were
timed in `eco-1.4-trials`_ on the sign-off extraction of the same ECO: the
flag's D at +83.2 ps at SS (worst of its five inputs), the port of bit 46 at
+152.8 ps against its 330 ps budget, and the two new scan hops at +29.2 and
+30.6 ps of hold at FF.

Own checks on the ECO'd netlist
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - all 16 chains pass, chain 13 with 1,059 flops and odd parity; the 35
       unused spare flops, outside the chains with their inputs tied low,
       counted apart
   * - Reset check, patched RTL and ECO'd netlist
     - 545 samples through 400 ``clk`` cycles after release, 0 unknown
   * - Idle and two-lane power against the workload
     - 5.5% and 31.7% (2.35 and 13.51 of 42.68 mW, patched bench and cases)
   * - Clock gating
     - 99.2% of ``clk`` flops and 91.8% of ``hclk`` flops
   * - SLVT share
     - 14.5% of cells

Not checked
-----------

- The routability targets of release 1.3 are still missed, since the layout
  is 1.3's (`floorplan-1.3`_).
- The spare cells of the 33 untouched groups were not used, and a spare group
  that lands in a fence has not occurred yet.
- The project's own equivalence run proves the patched RTL equal to the
  synthesis that sign-off compares the ECO'd netlist with, but it could not
  relate the ECO'd netlist to the RTL directly (`change-1.4`_, Equivalence).
- The nearest scan link to the flag flop was not used, because it missed
  hold at FF. The flop joined the link from ``result_tdata[119]``, 3.6 um
  away, on its own gated clock (`change-1.4`_, Plan).
- Still open from earlier: the two mutant survivors in ``signoff/pending``,
  SRAM figures from typical-only Liberty, no metal fill, the Liberty not read
  at a parent and the physical netlist not LVS'd at a parent.

.. _change-1.4: change-1.4.rst
.. _eco-1.4-trials: eco-1.4-trials.rst
.. _release-1.3: release-1.3.rst
.. _floorplan-1.3: floorplan-1.3.rst
