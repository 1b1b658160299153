Third whole sign-off run
========================

This run closes what the second one left open. It carries the outline goal
in the locked limits, the density cap in the channel's west stretch
(`congestion`_), the ECO stage with the 7 ps hold margin (`eco`_), the
second bench with the power probes, and the hand-off views that sign-off now
holds to their committed copies. The build is commit bb86d52, made with
``make THREADS=8 gds`` and ``make signoff SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record`` in about 5 and 79 minutes. The run renewed
``runs/signoff.csv``.

Result
------

::

    SIGNOFF PASS bachata_knn: 29 passed; not applicable: frozen, antenna,
    levels, faults, record
    pass goals die_area_um2: 25194 (at most 25200)
    pass goals bench_lane_evals_per_cycle: 0.80349 (at least 0.6)
    pass setup/func/SS: 0.035935 ns, g_lane[7].u_lane.u_descent.plane_magnitude[11]
    to g_lane[7].u_lane.u_descent.square_cross[14]
    pass hold/func/FF: 0.006737 ns, g_lane[0].u_lane.u_scan.slot[1]
    to g_lane[0].u_lane.u_scan.bound_held[1]/SI
    pass ir drop/VDD: 1.3994 % (at most 3), 9.8 mV at g_node_bank[2]
    pass ir drop/VSS: 1.4807 % (at most 3), 10.4 mV at g_node_bank[1]
    pass rebuilt: the LEF and the three Liberty files equal the ones just built
    pass mutants all: 29 of 30 caught; control: 20 of 20 caught

The project's own checks passed in the same target: scan shift through all
16 chains, the reset check with 0 unknown control outputs on the RTL and the
netlist, idle at 5.1% and two lanes at 30.9% of the workload's 44.5 mW of
standard-cell power, 99.0% of the flops behind clock gates and 16.5% SLVT
cells. The flow check, the floorplan check and the equivalence check
(EQUIVALENT) passed on the same build.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - `signoff-2`_ (4bd1c05)
     - This run (bb86d52)
   * - Setup slack at SS (ps)
     - +31.8
     - +35.9
   * - Hold slack at FF (ps)
     - +11.7
     - +6.7
   * - Hold buffers
     - 10,762
     - 6,868 (7 of them from the ECO)
   * - Placed cells
     - 84,748
     - 80,886
   * - Cell area (um2)
     - 12,009
     - 11,798
   * - Utilization
     - 73.8%
     - 72.9%
   * - Route stage overflow, first and after repair (tracks)
     - 243 / 144
     - 208 / 128
   * - Router violations
     - 0
     - 0 (3 after the ECO's first incremental route, cleared in its next pass)
   * - Wire length (um)
     - 620,353
     - 625,885
   * - Power, workload at TT (mW)
     - 114.2
     - 114.5
   * - Standard-cell power, workload at TT (mW)
     - 44.2
     - 44.5
   * - IR drop VDD / VSS
     - 1.40% / 1.48%
     - 1.40% / 1.48%
   * - DRC violations (deck)
     - 0
     - 0

The hold buffers fell by 3,900, because the route stage now keeps only the
6.6 ps that sign-off's extraction reads short of the flow's own, and the ECO
fixes the rest on extracted wires. Standard-cell power did not follow. The
workload run reads 0.3 mW more than before. We take it that the density cap,
which moves lane cells out of the channel and adds 5,500 um of wire, costs
more than the buffers save, but that was not measured apart.

Not checked and still open
--------------------------

- The route stage's global route still exceeds the adjusted capacity by 208
  tracks on 203 edges, and by 128 on 127 after repair, all with free
  physical tracks. The cause and the next step are in `congestion`_.
- The DRC deck ran on 52 of the die's 260 windows that the command draws,
  with the SRAMs as black boxes.
- Timing and power through the SRAMs rest on their typical-only Liberty and
  are estimates.
- The power probes of the second bench do not run on the netlists, and a
  release run does not count that bench.

.. _congestion: congestion.rst
.. _eco: eco.rst
.. _signoff-2: signoff-2.rst
