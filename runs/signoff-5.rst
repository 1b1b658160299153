Fifth whole sign-off run
========================

This is the first whole run on the release 1.2 layout: release 1.1's
database, rebuilt from commit a520a25 and equal to its release build by hash,
with the change list of ``eco/release_1_2.tcl`` and the spare cells of
``eco/spares.tcl`` (`change-1.2`_). The build is commit 23f3126, made with
``make THREADS=6 gds views`` and ``make THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record signoff`` in 3 and 66 minutes. The run renewed
``runs/signoff.csv``, and the configuration gained ``[frozen]`` against the
1.1 DEF, two rebuilt files (the change list and the spare table) and six
faults in the new logic.

Result
------

::

    SIGNOFF PASS bachata_knn: 31 passed; not applicable: antenna, levels, record
    pass frozen: ports, pins, pin_order, outline, placement: 0 changes
          (frozen.except allows 12)
    figures: cells_added=399 cells_removed=12 cells_resized=0 cells_moved=0
             nets_rerouted=143
    pass goals setup_slack_func_SS_ns 0.034787 (at least 0.03)
    pass goals setup_slack_shift_SS_ns 3.4647 (at least 0.03)
    pass goals hold_slack_ns 0.002656 (at least 0)
    pass goals cell_area_um2 11349 (at most 11798)
    pass goals cell_power_mw 38.477 (at most 40.64)
    pass setup/func/SS: 0.034787 ns, g_lane[0].u_lane.u_distance.magnitude_q[25]
         to g_lane[0].u_lane.u_distance.product_cross[31]
    pass hold/func/FF: 0.002656 ns, scan_in[11] to u_loader.load_node_we[2]/SI
    pass ir drop/VDD: 1.3961 % (at most 3), 9.77 mV at g_node_bank[2]
    pass ir drop/VSS: 1.4713 % (at most 3), 10.3 mV at g_node_bank[1]
    pass mutants all: 29 of 30 caught; control: 20 of 20 caught
    pass faults: 6 of 6 caught by the top-level testbench (workload, regs)

The equivalence check proved the final netlist against the 1.2 RTL
resynthesized, and the RTL check compared it with the 1.2 RTL, 597 of 49,786
points resting on 20,000 random cycles as in earlier runs. The spare cells
need no entry in either.

The change list adds 435 cells: twelve high ties in place of the removed low
ties, 27 cells of the revision logic (eight ties, eleven decode gates and
eight AO21) and 396 spare cells in 36 groups. Sign-off counts 399 cells
added. Of the 143 nets that it counts as routed again, 63 are new, 75 are
existing nets that the change touched, and 5 are neighbours of spare flops
that the router moved in short pieces to make way
(``_05492_``, ``g_lane[2].u_lane._0270_``, ``g_lane[2].u_lane._0355_``,
``net2095``, ``net4495``). The timing ECO found nothing to repair, so the
hold buffers are release 1.1's 1,271.

The project's own checks passed in the same target: scan shift through all
16 chains (16,246 flops, with the 36 spare flops outside them and their
inputs tied low), the reset check with 0 unknown control outputs on the RTL
and the netlist, idle at 5.3% and two lanes at 31.1% of the workload's
42.1 mW of standard-cell power, 99.0% of the flops behind clock gates and
16.6% SLVT cells.

Spare sites
-----------

With the placer left to legalize each group around its grid point, the
router moved 73 neighbouring nets, 72 of them beside spare cells. Placing
each spare cell on a free site with the fewest M2 wires over it, counted
within 100 database units, brought that to 5. A margin of 60 gave 8, 150
gave 8 and 200 gave 12, with the same change list. Routing the touched nets
in a scratch copy with every other wire turned into a blockage was also
tried: the router needed 18 minutes and left 50 violations, because a
blockage does not carry the end-of-line rules of a wire, so it was dropped.

.. _change-1.2: change-1.2.rst
