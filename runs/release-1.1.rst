Release 1.1
===========

Release 1.1 is commit a520a25. It holds the flow of the fourth whole
sign-off run (`signoff-4`_, commit 85ad811) together with that run's
records, its renewed ``runs/signoff.csv`` and the hand-off views that it
built. Against release 1.0 it stitches the scan chains by clock-gate group,
repairs hold with 2 ps in hand (7 ps at the bank clock pins) at the clock
tree stage and on the extracted wires only, repairs setup on global routes
to 20 ps, fences the arbiter and the node crossbar into the channel's
opening, and keeps fewer rail via stacks where the wires crowd
(`hold-buffers`_, `congestion`_). The RTL, the model, the case files and the
testbench files are those of release 1.0.

A clean clone of a520a25, with an empty build folder, was taken through
three runs:

1. ``make THREADS=8 gds views`` and then ``make signoff SIGNOFF_JOBS=4
   SIGNOFF_FLAGS=--record``, which runs the whole sign-off, renews
   ``runs/signoff.csv`` and runs the project's own checks.
2. ``signoff run signoff/bachata_knn.toml --release -D build=build --out
   build/signoff/release -j 4``, started two minutes after the first and run
   side by side with it on the same build.
3. ``make THREADS=8 handoff`` once both had ended.

The flow took 6 minutes. The clone's final DEF and netlist, and the LEF and
the three Liberty files that it built, are byte for byte those of the
`signoff-4`_ build, so the rebuilt and record checks compare like with like.

Verdicts
--------

::

    make signoff:  SIGNOFF PASS bachata_knn: 29 passed; not applicable:
                   frozen, antenna, levels, faults, record
                   OWN CHECKS PASS
    --release:     SIGNOFF PASS bachata_knn: 30 passed; not applicable:
                   frozen, antenna, levels, faults
    make handoff:  exit 0, every view written

The first run took 64 minutes with the own checks, and the release run 56.
With ``--record`` the first run does not compare its figures but writes
them, and it wrote ``runs/signoff.csv`` unchanged from the file that
`signoff-4`_ had renewed. The release run passed the record check (15
figures within 2% of that file), the rebuilt check (the committed LEF and
the three Liberty files equal the ones just built) and all 11 goals. At the
release the mutant bars bind on the top-level testbench alone, which caught
29 of 30 and 20 of 20. The pin, clock and power tables that ``make handoff``
wrote in the clone equal the ones committed in the integration notes, apart
from the commit named in their first line.

The own checks of the same ``make signoff`` gave SCAN SHIFT PASS on all 16
chains, 0 unknown control outputs after reset on the RTL and the netlist,
idle and two-lane standard-cell power at 5.3% and 31.1% of the workload's
42.0 mW, 99.0% of the flops behind clock gates and 16.7% SLVT cells.

Figures
-------

Release 1.0 figures are those of its release run and of `signoff-3`_, and
release 1.1 figures those of the runs above. Overflow is the route stage's,
in tracks over the adjusted capacity at the layer adjustment of 0.25.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (73f4295)
     - Release 1.1 (a520a25)
   * - Hold buffers, total
     - 6,868
     - 1,271
   * - on scan inputs
     - 5,006
     - 563
   * - on data inputs
     - 1,051
     - 383
   * - at macro pins
     - 5
     - 2
   * - on other pins
     - 806
     - 323
   * - Placed standard cells
     - 80,886
     - 74,526
   * - Cell area (um2)
     - 11,798
     - 11,313
   * - Overflow, first global route
     - 208 on 203 edges
     - 35 on 34 edges
   * - Overflow when detailed routing starts
     - 128 on 127 edges
     - 17 on 17 edges
   * - Wire length (um)
     - 625,885
     - 597,974
   * - Setup slack at SS, both modes (ps)
     - +35.9
     - +36.7
   * - Hold slack at FF, both modes (ps)
     - +6.7
     - +3.2
   * - Standard-cell power, workload at TT, own power run (mW)
     - 44.5
     - 42.0
   * - Standard-cell power, workload at TT, sign-off (mW)
     - 40.6
     - 38.4
   * - Total power, workload at TT, sign-off (mW, SRAMs estimated)
     - 114.5
     - 112.3
   * - Static IR drop VDD / VSS
     - 1.40% / 1.48%
     - 1.40% / 1.47%
   * - Idle and two-lane standard-cell power against the workload
     - 5.1%, 30.9%
     - 5.3%, 31.1%
   * - Flops behind clock gates, SLVT cells
     - 99.0%, 16.5%
     - 99.0%, 16.7%
   * - DRC violations (deck), LVS
     - 0, clean
     - 0, clean
   * - Die (um)
     - 194.4 x 129.6
     - 194.4 x 129.6

Release 1.0's hold buffers by kind come from reading its final netlist back
with ``scripts/hold_buffers.py`` (`hold-buffers`_). Release 1.1's come from
the report that ``make eco`` writes. The 24 hold buffers that the route
stage still adds come from its setup repair, which inserts a few where its
moves take hold slack.

Not checked or still open
-------------------------

- The route stage's global route is still 17 tracks over the adjusted
  capacity when detailed routing starts, and 35 at its first global route,
  on edges of one track each with free physical tracks. The target was 0.
  What limits it is the lanes' area against the west part's rows
  (`congestion`_). Detailed routing ends with 0 violations.
- The lanes have no region of their own. The plan's two columns of four
  would fill the west part to 72%, above the 63% that a region may hold, and
  every fenced arrangement tried raised the overflow (`congestion`_).
- Links between clock-gate groups in a chain are placed by location. An
  order by clock arrival after the tree was tried and did not pay
  (`hold-buffers`_).
- The DRC deck ran on 52 of the die's 260 windows, which the command draws,
  with the SRAMs as black boxes, because the PDK has no layout for them.
- Timing and power through the SRAMs rest on their typical-only Liberty and
  are estimates.
- The power probes of the second testbench are not counted at a release and
  do not run on the netlists.
- The GDS has no metal fill. The flow's DRC deck for this kit holds no
  density rule and the platform has no fill setup, while the technology LEF
  gives density bounds for M5 and the pad layer, which nothing has checked
  on this layout.
- The physical netlist of the hand-off was not run through LVS at a parent,
  and the Liberty views were not read back into a parent-level timing run.

.. _signoff-3: signoff-3.rst
.. _signoff-4: signoff-4.rst
.. _hold-buffers: hold-buffers.rst
.. _congestion: congestion.rst
