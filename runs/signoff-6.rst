Sixth whole sign-off run
========================

This is the first whole run on the floorplan of release 1.3 (floorplan-1.3),
the 1.2 RTL through the whole flow in release 1.2's outline. The build is
the flow of 3364a60, made with ``make THREADS=8 eco gds views`` in about
five minutes, and ``make THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record
signoff`` took 64 minutes, seven of them for the base build of release 1.2
from 1b5078c, which matched its release hashes. The run renewed
``runs/signoff.csv``. The configuration now holds ``[frozen]`` against the
release 1.2 DEF (ports, pins, pin order and outline) and the flow's spare
table under ``[[rebuilt]]``.

Result
------

::

    SIGNOFF PASS bachata_knn: 31 passed; not applicable: antenna, levels, record
    pass frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    pass goals setup_slack_func_SS_ns 0.043829 (at least 0.03)
    pass goals setup_slack_shift_SS_ns 3.4716 (at least 0.03)
    pass goals hold_slack_ns 0.001971 (at least 0)
    pass goals cell_area_um2 11490 (at most 11798)
    pass goals cell_power_mw 39.013 (at most 40.64)
    pass setup/func/SS 0.043829 ns, g_lane[0].u_lane.u_descent.plane_magnitude[12]
         to g_lane[0].u_lane.u_descent.square_cross[14]
    pass hold/func/FF 0.001971 ns, load_tdata[90] to u_loader.data_port[90]
    pass ir drop/VDD: 1.3791 % (at most 3), 9.65 mV at g_node_bank[0]
    pass ir drop/VSS: 1.781 % (at most 3), 12.5 mV at clkbuf_3_3__f__5054_
    pass equiv: 6 of 6 items, 250 s
    pass mutants all: 29 of 30 caught; control: 20 of 20 caught
    pass faults: 6 of 6 caught
    pass drc: deck ran 258 rules, 0 violations; lvs: 0 shorts, 0 of 79950 nets open

The equivalence check took 250 s, against 1,471 to 4,626 s in the runs of
release 1.2. The final netlist now comes from the same synthesis as the
reference, and ``make check-flow`` found all 16,248 synthesized flops under
their own names in it, so the check had no renamed registers to pair.

Before this run, a first IR check on the build of 5f75f03, whose thinned
grid could leave a rail's end fed from one side only, failed with 5.16% on
VDD (36.1 mV at clkbuf_leaf_11_clk, 1.38 um from the west edge, under a
cluster of clock buffers). Every piece of a rail now keeps the stacks at
both its ends (3364a60), and the drop fell to 1.38% there and elsewhere.

The project's own checks passed in the same target: scan shift through all
16 chains (15 of 1,058 flops and one of 376), with the 36 spare flops
outside them and their inputs tied low, the reset check with 0 unknown
control outputs on the RTL and the netlist, idle at 5.5% and two lanes at
31.7% of the workload's 42.7 mW of standard-cell power, 99.2% of the clk
flops and 91.8% of the hclk flops behind clock gates, and 14.5% SLVT
cells.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells, placed (without taps, fill and macros)
     - 76,381, of them 1,827 hold buffers and 396 spare cells
   * - Cell area, sign-off
     - 11,490 um2
   * - Wire length
     - 602,657 um
   * - Power at TT, workload
     - 113.2 mW, of it 74.2 mW estimated for the SRAMs
   * - Clock skew, latency
     - 35.0 ps, 241.9 ps at SS
   * - Overflow, first global route and when detailed routing starts
     - 70 and 24 tracks (flow's report), 0 router violations
