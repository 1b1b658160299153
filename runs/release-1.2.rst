Release 1.2
===========

Release 1.2 is commit 1b5078c. It is the released 1.1 layout with one
functional change, made as an ECO on that layout as a block already in a
parent must be, and with spare cells for later metal-only fixes. The change
request and the order of its commits are in `change-1.2`_, and the first
whole run on the layout is `signoff-5`_, whose ``runs/signoff.csv`` and
hand-off tables the release commit holds.

A clean clone of 1b5078c, with an empty build folder, was taken through
three runs:

1. ``make THREADS=8 gds views synth`` and then ``make THREADS=8
   SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record signoff``. The first rebuilds
   release 1.1 from commit a520a25 with that commit's own flow, checks its
   database, DEF and netlist against ``eco/base.sha256``, applies the change
   list, runs the timing ECO and streams the layout. The second runs the
   whole sign-off and the project's own checks.
2. ``signoff run signoff/bachata_knn.toml --release -D build=build --out
   build/signoff/release -j 4``, started two minutes after the first and run
   side by side with it on the same build. It failed at the equivalence
   check, so it was stopped and run again alone on the same build, with
   ``--out build/signoff/release2 -j 10``.
3. ``make THREADS=8 handoff`` once the first two had ended.

The first step took 8 minutes, of which the release 1.1 base took 4, and
the base matched all three release hashes. The clone's final database, DEF
and netlist, its LEF and three Liberty files, its change list and spare
table, and its synthesized netlist are byte for byte those of the
`signoff-5`_ build, so the rebuilt and record checks compare like with
like.

Verdicts
--------

::

    make signoff:     SIGNOFF PASS bachata_knn: 31 passed; not applicable:
                      antenna, levels, record
                      OWN CHECKS PASS
    --release, side by side with it:
                      FAIL equiv: 14192 of 15482 registers' next states
                      differ from the synthesised netlist; 775 registers of
                      the synthesised netlist have no partner
                      (stopped after the equivalence check)
    --release, alone: SIGNOFF PASS bachata_knn: 32 passed; not applicable:
                      antenna, levels
    make handoff:     exit 0, every view written

The whole run took 86 minutes with the own checks, and the second release
run 28 minutes. With ``--record`` the whole run wrote ``runs/signoff.csv``
unchanged from the file that `signoff-5`_ had renewed, and the second
release run passed the record check (17 figures within 2% of that file),
the rebuilt check (the LEF, the three Liberty files, the change list and
the spare table equal the ones just built), all 11 goals and the six
faults. At the release the mutant bars bind on the top-level testbench
alone, which caught 29 of 30 and 20 of 20. The pin, clock and power tables
that ``make handoff`` wrote in the clone equal the committed ones apart from
the commit named in their first line.

The failed equivalence check of the first release run is not understood.
The same check passed on the same build in the whole run beside it, alone
in the second release run, in `signoff-5`_, and on the `signoff-5`_ build
with ``--seed 2``. Synthesis of the 1.2 RTL names 1,024 of its 16,248 flops
with another flop type than release 1.1 did (``cfg_bound[0]$_DFFE_PP_``
against ``cfg_bound[0]$_SDFFE_PP0P_``), so the check must pair those
registers by more than their names, and in the failed run it left 775 of
them without a partner. Renaming those flops in a copy of the resynthesised
netlist to the released names let the check pass in 7 minutes against 10 on
the same build, but that was tried after the release and is not in the
flow.

The own checks of the same ``make signoff`` gave SCAN SHIFT PASS on all 16
chains with the 36 spare flops counted apart, 0 unknown control outputs
after reset on the RTL and the ECO'd netlist, idle and two-lane
standard-cell power at 5.3% and 31.1% of the workload's 42.1 mW, 99.0% of
the flops behind clock gates and 16.6% SLVT cells.

The change
----------

``eco/release_1_2.tcl`` is the change list, read by ``flow/change.tcl``,
and ``eco/release_1_2_changes.txt`` lists every edit as it was made.

- Lane field. Synthesis keeps constant registers, so each lane's result
  register already held bits 45:42, each with its D on a low tie of its own,
  and the result collector already carried them to ``result_tdata[45:42]``.
  Where a bit of a lane's index is one, the low tie was removed and a high
  tie put on its site and its net: twelve ties in lanes 1 to 7. No flop was
  added, so no scan chain changed.
- Revision. ``ahb_hrdata[15:8]`` gain an OR term each (AO21): INFO's decode
  of the address that the read uses (``read_address`` in the wait state,
  ``ahb_haddr[11:2]`` otherwise), ANDed with ``hresetn`` and that bit's
  revision tie. That is eight ties, eleven decode gates and eight AO21, all
  placed in free sites beside ``u_regs`` with every released cell locked.
- Spare cells. 36 groups of eleven cells (two NAND2, two NOR2, two
  inverters, an AOI22, a buffer, a scan flop, a low and a high tie) stand
  near the points of a 9 x 6 grid over the die that fall on standard-cell
  rows: six in each of the four western columns, four in the fifth around
  the arbiter's fence, and two in each of the four eastern columns between
  the point banks. Every cell lies within 12.4 um of its grid point, counted
  along x and y. The 396 cells are 0.53% of the placed cells and 33.6 um2 of
  cell area, and
  ``eco/spare_cells.csv`` lists them with their places.

The touched nets lost their wires and were routed again, alone, and the
timing ECO then found nothing to repair on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Value
   * - ``cells_added``
     - 399 (the change list adds 435: 12 + 27 + 396)
   * - ``cells_removed``
     - 12, the replaced low ties, listed under ``frozen.except``
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 143: 63 new nets, 75 existing nets that the change touched and 5
       neighbours of spare flops that the router moved in short pieces

Figures
-------

Release 1.1 figures are those of its release (`release-1.1`_), and release
1.2 figures those of `signoff-5`_ and of the runs above. The layout keeps
release 1.1's global routes, so its overflow is 1.1's, and the change's
incremental global route of the touched nets added no congestion marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (a520a25)
     - Release 1.2 (1b5078c)
   * - Setup slack at SS, func / shift
     - +36.7 ps / 3.48 ns
     - +34.8 ps / 3.46 ns
   * - Hold slack at FF, both modes (ps)
     - +3.2
     - +2.7
   * - Placed standard cells
     - 74,526
     - 74,949
   * - Cell area (um2)
     - 11,313
     - 11,349
   * - Standard-cell power, workload at TT, sign-off (mW)
     - 38.4
     - 38.5
   * - Standard-cell power, workload at TT, own power run (mW)
     - 42.0
     - 42.1
   * - Total power, workload at TT, sign-off (mW, SRAMs estimated)
     - 112.3
     - 112.4
   * - Overflow, first global route
     - 35 on 34 edges
     - 35 on 34 edges (1.1's)
   * - Overflow when detailed routing starts
     - 17 on 17 edges
     - 17 on 17 edges (1.1's)
   * - Wire length (um)
     - 597,974
     - 598,806
   * - Static IR drop VDD / VSS
     - 1.40% / 1.47%
     - 1.40% / 1.47%
   * - Scan chains
     - 15 of 1,058 on ``clk``, 1 of 376 on ``hclk``
     - the same, and 36 spare flops outside them with tied inputs
   * - Hold buffers
     - 1,271
     - 1,271
   * - Idle and two-lane standard-cell power against the workload
     - 5.3%, 31.1%
     - 5.3%, 31.1%
   * - Flops behind clock gates, SLVT cells
     - 99.0%, 16.7%
     - 99.0%, 16.6%
   * - DRC violations (deck), LVS
     - 0, clean
     - 0, clean
   * - Die (um)
     - 194.4 x 129.6
     - 194.4 x 129.6

Setup at SS lost 1.9 ps on the same path in the lanes' distance unit, where
the spare flops joined leaf clocks nearby. A respin of the same RTL through
the whole flow would be much worse placed (`respin-1.2`_).

Not checked or still open
-------------------------

- Five nets that the change did not touch were routed again in short pieces,
  beside spare flops. Holding every other wire as a blockage did not route
  clean (`signoff-5`_).
- The spare cells have not been used in a trial metal-only fix.
- The equivalence check failed once, in the release run made side by side
  with the whole run, and passed in every other run on the same build
  (Verdicts).
- The mutant draws of sign-off did not reach the new lines. Six faults
  planted in them stand in, and all six were caught (verification document,
  Lane field and revision). The lane testbench runs in coverage and mutants
  only, which a release does not count, and only in Verilator.
- The respin of the 1.2 RTL was not signed off. It overflows by 389 tracks
  when detailed routing starts and keeps +1.5 ps of setup on the flow's own
  extraction (`respin-1.2`_).
- The overflow of release 1.1 stays: 17 tracks when detailed routing starts
  and 35 at its first global route, against a target of 0.
- The DRC deck ran on 52 of the die's 260 windows, with the SRAMs as black
  boxes, and timing and power through the SRAMs rest on their typical-only
  Liberty.
- The GDS has no metal fill, and the M5 and pad-layer density bounds of the
  technology LEF were not checked.
- The Liberty views were not read back into a parent-level timing run, and
  the physical netlist was not run through LVS at a parent.

.. _change-1.2: change-1.2.rst
.. _signoff-5: signoff-5.rst
.. _release-1.1: release-1.1.rst
.. _respin-1.2: respin-1.2.rst
