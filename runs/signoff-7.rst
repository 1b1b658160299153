Seventh whole sign-off run
==========================

This is the first whole run on the revision 1.4 RTL, which now carries the
approximate flag in the result collector's output register and reads
``INFO`` 0x1408 (`change-1.4`_). The flow built it from scratch in the
release 1.3 floorplan and outline, with the spare groups placed by the flow
as in 1.3. The build is the flow of commit ffd6fdb, whose inputs are those
of every later commit up to the one that records this run: ``make THREADS=8
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record signoff`` built release 1.3 from
b020f53 (``make base``, which matched all three hashes of
``eco/release_1_3.sha256``), took the RTL through the flow to GDS and views
in about 4 minutes, ran the whole sign-off in 44 minutes and the project's
own checks in 7. The run renewed ``runs/signoff.csv``. ``[frozen]`` now
holds the ports, pins, pin order and outline against the release 1.3 DEF.

Result
------

::

    SIGNOFF PASS bachata_knn: 31 passed; not applicable: antenna, levels, record
    pass frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    pass goals setup_slack_func_SS_ns 0.044312 (at least 0.03)
    pass goals setup_slack_shift_SS_ns 3.4917 (at least 0.03)
    pass goals hold_slack_ns 0.00248 (at least 0)
    pass goals cell_area_um2 11416 (at most 11798)
    pass goals cell_power_mw 38.775 (at most 40.64)
    pass setup/func/SS 0.044312 ns, g_lane[4].u_lane.u_distance.magnitude_q[0]
         to g_lane[4].u_lane.u_distance.product_cross[15]
    pass output_setup/func/SS 0.11746 ns, u_results.result_tdata[11] to result_tdata[11]
    pass hold/func/FF 0.00248 ns, load_tdata[45] to u_loader.data_port[45]
    pass ir drop/VDD: 1.3751 % (at most 3), 9.63 mV at g_node_bank[0].u_ram.u_macro
    pass ir drop/VSS: 1.6776 % (at most 3), 11.7 mV at clkbuf_leaf_22__5053_
    pass equiv: 6 of 6 items; registers 16241 of 16241 proved equal
    pass bench: 16 of 16 items; coverage lines 100 %, branches 99.407 %
    pass mutants all: 29 of 30 caught; control: 20 of 20 caught
    pass faults: 12 of 12 caught
    pass drc: deck ran 258 rules, 0 violations; lvs: 0 shorts, 0 of 79125 nets open

The project's own checks passed in the same target: scan shift through all
16 chains (14 of 1,058 flops, one of 1,050 and one of 376), with the 36
spare flops outside them and their inputs tied low, the reset check with 0
unknown control outputs on the RTL and the netlist, idle at 5.4% and two
lanes at 31.7% of the workload's 42.4 mW of standard-cell power, 99.2% of
the ``clk`` flops and 91.8% of the ``hclk`` flops behind clock gates, and
17.4% SLVT cells.

``make equiv`` on the same build then proved the final netlist equal to the
RTL directly, scan held off (eqcheck's verdict EQUIVALENT, exit 0, in about
half a minute). Release 1.4 needed two steps for this, the patched RTL
against its own synthesis and that synthesis against the ECO'd netlist.

``make handoff`` wrote the views, the netlists, the parasitics, both modes'
constraints and the power reports into ``build/handoff/``, and the pin,
clock and power tables of the integration notes. The LEF equals release
1.3's byte for byte, and the three Liberty views are new.

Routability
-----------

The flow's global router reported 49 gcell edges over the adjusted capacity
by 49 tracks at the route stage's first global route, and 17 edges by 17
tracks when detailed routing starts, against 70 and 24 for the 1.3 layout
(signoff-6). Detailed routing ended with 0 violations. The target of no
overflow before detailed routing is still missed, for the reason given in
floorplan-1.3: the lanes and the unfenced units fill the horizontal tracks
of the lane field in the fixed outline.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Release 1.3 (signoff-6)
   * - Synthesized cells
     - 67,973
     - 68,247
   * - Standard cells, placed (without taps, fill and macros)
     - 75,430, of them 1,574 hold buffers and 396 spare cells, none used
     - 76,381, of them 1,827 hold buffers and 396 spare cells
   * - Cell area, sign-off
     - 11,416 um2
     - 11,490 um2
   * - SLVT share of cells
     - 17.4%
     - 14.5%
   * - Wire length, vias
     - 604,495 um, 796,974
     - 602,657 um
   * - Power at TT, workload
     - 112.9 mW, of it 74.2 mW estimated for the SRAMs
     - 113.2 mW, 74.2 mW
   * - Clock skew, latency
     - 50.5 ps, 239.1 ps at SS
     - 35.0 ps, 241.9 ps
   * - Port register skew at SS (limit 37.0 ps)
     - 23.5 ps on ``clk``, 4.4 ps on ``hclk``
     - n/a
   * - Overflow, first global route and when detailed routing starts
     - 49 and 17 tracks (flow's report), 0 router violations
     - 70 and 24 tracks, 0 router violations
   * - Bench figure, lane evaluations per cycle
     - 0.803
     - 0.803

The hold buffers are counted by ``scripts/hold_buffers.py`` over the cells
that the place, clock tree, route and ECO stages added (1,549 of them from
the clock tree stage and 25 from the ECO). The spare table that the flow
wrote, ``eco/spare_cells.csv``, gives the places of the 396 spare cells,
which differ from release 1.3's and 1.4's.

Not checked
-----------

- The release run (``make release-run``) was not made on this build,
  because this layout is not a release.
- No clean clone was taken through the whole sign-off. CI takes a clean
  clone through the flow, the function checks and ``make equiv``.
- The figures that rest on the SRAMs' typical-only Liberty (access time,
  macro power, IR drop) are estimates, and no metal fill was inserted.
- The views were not read at a parent, and the physical netlist was not
  LVS'd at a parent.

.. _change-1.4: change-1.4.rst
