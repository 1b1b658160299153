Release 1.0
===========

Release 1.0 is commit 73f4295. It holds the flow of the third whole sign-off
run (`signoff-3`_) together with that run's records, its renewed
``runs/signoff.csv`` and the hand-off views that it built. A clean clone of
73f4295, with an empty build folder, was taken through three runs:

1. ``make THREADS=8 gds views`` and then ``make signoff SIGNOFF_JOBS=4``,
   which runs the whole sign-off and the project's own checks.
2. ``signoff run signoff/bachata_knn.toml --release -D build=build --out
   build/signoff/release -j 4``, side by side with the first, on the same
   build.
3. ``make THREADS=8 handoff`` once both had ended.

The flow took 5 minutes, each sign-off run 60 minutes and the own checks
about 12. The clone's final DEF and netlist are byte for byte those of the
`signoff-3`_ build, so the rebuilt and record checks compare like with like.

Verdicts
--------

::

    make signoff:  SIGNOFF PASS bachata_knn: 30 passed; not applicable:
                   frozen, antenna, levels, faults
                   OWN CHECKS PASS
    --release:     SIGNOFF PASS bachata_knn: 30 passed; not applicable:
                   frozen, antenna, levels, faults
    make handoff:  exit 0, every view written

The pin, clock and power tables that ``make handoff`` wrote in the clone
equal the ones committed in the integration notes, apart from the commit
named in their first line. Both sign-off runs passed the record check (16 of 16 figures within 2% of
the file renewed by `signoff-3`_) and the rebuilt check (the committed LEF
and the three Liberty files equal the ones just built). At the release the
mutant bars bind on the top-level testbench alone, which caught 29 of 30 and
20 of 20.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, both modes (ps)
     - +35.9
   * - Hold slack at FF, both modes (ps)
     - +6.7
   * - Placed standard cells
     - 80,886
   * - Cell area (um2)
     - 11,798
   * - Die (um)
     - 194.4 x 129.6 (25,194 um2, goal at most 25,200)
   * - Lane evaluations per cycle (workload run)
     - 0.803 (goal at least 0.6)
   * - Power, workload at TT (mW, SRAMs estimated)
     - 114.5
   * - Static IR drop VDD / VSS
     - 1.40% / 1.48%
   * - DRC violations (deck) and LVS
     - 0, clean
   * - Line and branch coverage
     - 100%, 99.4%
   * - Mutants caught
     - 29 of 30, 20 of 20 control

The own checks of the same ``make signoff`` gave SCAN SHIFT PASS on all 16
chains, 0 unknown control outputs after reset on the RTL and the netlist,
idle and two-lane standard-cell power at 5.1% and 30.9% of the
workload's 44.5 mW, 99.0% of the flops behind clock gates and 16.5%
SLVT cells.

Not checked
-----------

- The DRC deck ran on 52 of the die's 260 windows, which the command draws,
  with the SRAMs as black boxes, because the PDK has no layout for them.
- Timing and power through the SRAMs rest on their typical-only Liberty and
  are estimates.
- The power probes of the second testbench are not counted at a release and
  do not run on the netlists.
- The GDS has no metal fill, and the physical netlist of the hand-off was not
  run through LVS at a parent.
- The Liberty views were not read back into a parent-level timing run.
- The route stage's global route still exceeds the adjusted capacity by 208
  tracks, with free physical tracks on every edge (`congestion`_).

.. _signoff-3: signoff-3.rst
.. _congestion: congestion.rst
