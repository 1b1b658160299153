Release 1.3
===========

Release 1.3 is commit b020f53. It is a new layout of the unchanged 1.2 RTL
in release 1.2's footprint, on the floorplan of `floorplan-1.3`_, and the
first whole run on it is `signoff-6`_, whose ``runs/signoff.csv``, views,
spare table and hand-off tables the release commit holds.

A clean clone of b020f53, with an empty build folder, was taken through
three runs, one after the other:

1. ``make THREADS=8 gds views synth``, then ``make THREADS=8
   SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record signoff``. The second first builds
   release 1.2 from commit 1b5078c with that commit's own flow, after
   putting release 1.1's sources from a520a25 where that flow looks for
   them, and checks the database, DEF and netlist against
   ``eco/release_1_2.sha256``. It then runs the whole sign-off and the
   project's own checks.
2. ``make THREADS=8 SIGNOFF_JOBS=4 release-run``, the release run of the
   sign-off command on the same build, alone.
3. ``make THREADS=8 handoff``.

The first step took 5 minutes. The clone's final database, DEF and netlist,
its synthesized netlist, its LEF and three Liberty files and its spare table
are byte for byte those of the `signoff-6`_ build. Its GDS differs only in
the dates that the stream writes into its library and cell headers (1,806
bytes in 123.9 MB). The base of release 1.2 matched all three release
hashes.

Verdicts
--------

::

    make signoff:      SIGNOFF PASS bachata_knn: 31 passed; not applicable:
                       antenna, levels, record
                       OWN CHECKS PASS
    make release-run:  SIGNOFF PASS bachata_knn: 32 passed; not applicable:
                       antenna, levels
    make handoff:      exit 0, every view written

The whole run took 79 minutes with the base build of release 1.2 and the
own checks, and the release run, alone after it, 52 minutes. With
``--record`` the whole run wrote ``runs/signoff.csv`` unchanged from the file
that `signoff-6`_ had renewed. The release run passed the record check (17
figures within 2% of that file), the rebuilt check (the LEF, the three
Liberty files and the spare table equal the ones just built), the frozen
check (0 changes to ports, pins, pin order and outline against the release
1.2 DEF), all 11 goals, the six faults, and the equivalence check in 236 s.
The mutant bars bind on the top-level testbench alone, which caught 29 of 30
and 20 of 20. The pin, clock and power tables that ``make handoff`` wrote in
the clone equal the committed ones apart from the commit named in their
first line.

The own checks of the same ``make signoff`` gave SCAN SHIFT PASS on all 16
chains with the 36 spare flops counted apart, 0 unknown control outputs
after reset on the RTL and the netlist, idle and two-lane standard-cell
power at 5.5% and 31.7% of the workload's 42.7 mW, 99.2% of the ``clk``
flops and 91.8% of the ``hclk`` flops behind clock gates, and 14.5% SLVT
cells.

The change
----------

The RTL, the ports, the registers and the ``INFO`` word are those of
release 1.2. The outline, every pin and the LEF are release 1.2's, and the
sign-off command's frozen check found 0 changes to ports, pins, pin order
and outline against the release 1.2 DEF that ``make base`` rebuilt. The
point banks now stand in one row along the north edge, the arbiter under the
middle of the row, the node banks half way down among the lanes, and the
lanes, crossbars, loader and result collector are not fenced
(specification, Floorplan). Every M5 strap keeps its via stacks to every
second rail, with the ends of each rail piece kept, and the VDD and VSS
straps on M5 stand half a pitch apart. The flow places the 36 spare cell
groups itself, on a 9 x 6 grid over the rows, 21.4 by 21.2 um apart.

Before and after
----------------

Release 1.2 figures come from `signoff-5`_ and `release-1.2`_, release 1.3
figures from `signoff-6`_ and this release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at SS, func and shift (ps)
     - +34.8, +3,465
     - +43.8, +3,472
   * - Hold at FF (ps)
     - +2.7
     - +2.0
   * - Cell area, sign-off (um2)
     - 11,349
     - 11,490
   * - Standard-cell power, sign-off workload (mW)
     - 38.5
     - 39.0
   * - Standard-cell power, own workload run (mW)
     - 42.1
     - 42.7
   * - Total power at TT (mW)
     - 112.4
     - 113.2
   * - Overflow, first global route and when detailed routing starts
     - 35 and 17 (release 1.1's routes)
     - 70 and 24
   * - Wire length (um)
     - 598,806
     - 602,657
   * - IR drop, VDD and VSS
     - 1.40%, 1.47%
     - 1.38%, 1.78%
   * - Hold buffers
     - 1,271
     - 1,827
   * - Standard cells
     - 74,949
     - 76,381
   * - Scan chains
     - 15 x 1,058 and 376
     - 15 x 1,058 and 376
   * - Spare cells
     - 36 groups, 396 cells
     - 36 groups, 396 cells
   * - Equivalence check time
     - 1,471 to 4,626 s
     - 250 s

Margin builds
-------------

Both ran from scratch on the same floorplan and flow (`floorplan-1.3`_).

.. list-table::
   :header-rows: 1

   * - Build
     - First global route
     - When detailed routing starts
     - Setup, flow's extraction
     - Hold buffers
   * - 1.1 RTL (rtl/ of a520a25), ``make margin-rtl11``
     - 58
     - 13 (target 0), 0 router violations
     - +37.0 ps at the route stage (target at least +20)
     - 1,861
   * - 1.2 RTL at a layer adjustment of 0.30, ``make margin-adjust30``
     - 286
     - 88 (target 0), global route only
     - +33.7 ps on global routes
     - 1,912

Not checked
-----------

- The routability targets are missed in all three builds. The limit is the
  horizontal tracks in the lane field (`floorplan-1.3`_).
- The retry loop is held by its placed slack, not by the 100 um rule of the
  earlier floorplans. The farthest request flop stands 112 um from the
  arbiter's centre, and the loop met sign-off timing.
- The spare cells were not used in a trial metal-only fix.
- The cause of release 1.2's failed equivalence check beside the whole run
  is not found (`equiv-1.2`_). This release ran its sign-off runs one at a
  time.
- SRAM timing and power rest on typical-only Liberty and are estimates. The
  GDS has no fill, and the M5 and pad density bounds of the technology LEF
  are not checked. The Liberty was not read at a parent, and the physical
  netlist was not compared with the layout at a parent.
- Two mutant survivors stay in ``signoff/pending``, unchanged since 1.0.

.. _floorplan-1.3: floorplan-1.3.rst
.. _signoff-5: signoff-5.rst
.. _signoff-6: signoff-6.rst
.. _release-1.2: release-1.2.rst
.. _equiv-1.2: equiv-1.2.rst
