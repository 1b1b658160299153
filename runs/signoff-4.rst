Fourth whole sign-off run
=========================

This run carries the hold-buffer changes (`hold-buffers`_) and the arbiter
fence with the thinned via stacks (`congestion`_), with the goals that hold
a layout to release 1.0's outline, setup margin, cell area and standard-cell
power. The build is commit 85ad811, made with ``make THREADS=8 eco groute``
and ``make signoff SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` in about 6 and
74 minutes. The run renewed ``runs/signoff.csv``.

Result
------

::

    SIGNOFF FAIL bachata_knn (not signed off): 28 passed; failed: rebuilt;
    not applicable: frozen, antenna, levels, faults, record
    fail rebuilt: views/bachata_knn.lef differs from build/handoff/bachata_knn.lef
    pass goals setup_slack_func_SS_ns 0.036744 (at least 0.03)
    pass goals setup_slack_shift_SS_ns 3.4787 (at least 0.03)
    pass goals hold_slack_ns 0.003179 (at least 0)
    pass goals cell_area_um2 11313 (at most 11798)
    pass goals cell_power_mw 38.439 (at most 40.64)
    pass setup/func/SS: 0.036744 ns, g_lane[0].u_lane.u_distance.magnitude_q[25]
    to g_lane[0].u_lane.u_distance.product_cross[31]
    pass hold/func/FF: 0.003179 ns, scan_in[11] to u_loader.load_node_we[2]/SI
    pass ir drop/VDD: 1.3961 % (at most 3), 9.77 mV at g_node_bank[2]
    pass ir drop/VSS: 1.4711 % (at most 3), 10.3 mV at g_node_bank[1]
    pass mutants all: 29 of 30 caught; control: 20 of 20 caught

The only failure is the rebuilt check. The committed LEF and Liberty were
still those of release 1.0, and the layout has changed. The views that this
run built are now committed, and the release run checks them again
(`release-1.1`_). Every other check passed, with the outline and throughput
goals and the seven new bounds.

The project's own checks passed in the same target: scan shift through all
16 chains, the reset check with 0 unknown control outputs on the RTL and the
netlist, idle at 5.3% and two lanes at 31.1% of the workload's 42.0 mW of
standard-cell power, 99.0% of the flops behind clock gates and 16.7% SLVT
cells. The flow check passed with 1,271 hold buffers against its limit of
2,500, and the floorplan check passed with every fence at or under 63%.

Hold buffers of the final netlist (``eco/hold_buffers.rpt``)::

    endpoint kind    place     cts   route     eco   total    pins
    scan input           0     559       3       1     563     562
    data input           0     364      19       0     383     377
    macro pin            0       2       0       0       2       2
    other                0     315       2       6     323     321
    total                0    1240      24       7    1271

    scan links (SI pins)                  direct  behind buffers
    from a flop on the same clock net      12930             583
    from a flop on another clock net        1962             755
    from a port                                0              16

The route stage's hold buffers come from its setup repair, which adds a few
where its moves take hold slack.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - `signoff-3`_ (bb86d52)
     - This run (85ad811)
   * - Setup slack at SS (ps)
     - +35.9
     - +36.7
   * - Hold slack at FF (ps)
     - +6.7
     - +3.2
   * - Hold buffers
     - 6,868
     - 1,271
   * - Placed cells
     - 80,886
     - 74,526
   * - Cell area (um2)
     - 11,798
     - 11,313
   * - Utilization
     - 72.9%
     - 70.9%
   * - Route stage overflow, first and after repair (tracks)
     - 208 / 128
     - 35 / 17
   * - Router violations
     - 0
     - 0
   * - Wire length (um)
     - 625,885
     - 597,974
   * - Power, workload at TT (mW)
     - 114.5
     - 112.3
   * - Standard-cell power, workload at TT, sign-off (mW)
     - 40.6
     - 38.4
   * - Standard-cell power, workload at TT, own power run (mW)
     - 44.5
     - 42.0
   * - IR drop VDD / VSS
     - 1.40% / 1.48%
     - 1.40% / 1.47%
   * - DRC violations (deck)
     - 0
     - 0

Not checked and still open
--------------------------

- The route stage's global route still exceeds the adjusted capacity by 17
  tracks on 17 edges when detailed routing starts, and by 35 at its first
  global route, all with free physical tracks. What limits it is in
  `congestion`_.
- The DRC deck ran on 52 of the die's 260 windows that the command draws,
  with the SRAMs as black boxes.
- Timing and power through the SRAMs rest on their typical-only Liberty and
  are estimates.
- The power probes of the second bench do not run on the netlists, and a
  release run does not count that bench.

.. _congestion: congestion.rst
.. _hold-buffers: hold-buffers.rst
.. _signoff-3: signoff-3.rst
.. _release-1.1: release-1.1.rst
