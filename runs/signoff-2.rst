Second whole sign-off run
=========================

Two whole runs were made with ``make signoff`` from clean clones, each with
the flow to GDS first (about 4 minutes on 8 threads) and the sign-off with 4
jobs (about 60 minutes). Both carried the new power grid, the slew repair and
the stronger bench cases.

First build, commit 3b9a4c0
---------------------------

26 checks passed, among them ir (VDD 1.40%, VSS 1.48%), drc, lvs, power,
bench, coverage and mutants. Two failed::

    fail hold/func/FF: -0.003062 ns (at least 0), u_loader.data_odd[42]$_DFFE_PP_/QN
    to g_point_bank[7].u_ram.u_macro/wd_in[42]; 3 of 34838 endpoints miss
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The route stage repairs hold on global-route estimates with 10 ps in hand.
After extraction the flow's own timing read -0.87 ps at point bank 7's write
data and -0.95 ps at the fabric-side scan inputs of ``u_regs.snapshot``, and
the sign-off extraction read -3.1 ps. The margin is now 15 ps (commit
7031cbf). The same flow then ended at +4.9 ps in its own timing.

Timing repair had also taken out the input buffer of ``rst_n`` and driven the
reset synchronizer and two inverters straight from the pin. The buffers that
``buffer_ports`` adds are now set dont_touch (commit 4bd1c05), and the
rebuilt netlist keeps ``input507`` on ``rst_n``.

Final build, commit 4bd1c05
---------------------------

::

    SIGNOFF PASS bachata_knn: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    pass setup/func/SS: 0.031778 ns, g_lane[2].u_lane.u_distance.product_cross[32]
    to g_lane[2].u_lane.u_distance.square[95]
    pass ir drop/VDD: 1.3979 % (at most 3), 9.78 mV at g_node_bank[2]
    pass ir drop/VSS: 1.4771 % (at most 3), 10.3 mV at g_node_bank[1]
    pass mutants all: 96.667 % (at least 85), 29 of 30 caught
    pass branches: 99.407 % (at least 90), 335 of 337 covered

The run was made with ``--record``, which wrote ``runs/signoff.csv``. The
project's own checks, run by the same ``make signoff``, are in
`own checks`_ below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3b9a4c0
     - 4bd1c05
   * - Setup slack at SS (ps)
     - +57.0
     - +31.8
   * - Hold slack at FF (ps)
     - -3.1
     - +11.7
   * - Slew at SS, pins over 320 ps
     - 0
     - 0
   * - IR drop VDD / VSS
     - 1.40% / 1.48%
     - 1.40% / 1.48%
   * - DRC violations (deck)
     - 0
     - 0
   * - Placed cells
     - 80,779
     - 84,748
   * - Cell area (um2)
     - 11,774
     - 12,009
   * - Utilization
     - 72.8%
     - 73.8%
   * - Power, workload at TT (mW)
     - 113.9
     - 114.2

The wider hold margin added about 4,000 hold buffers, so the placed count
rose from 80,779 to 84,748. Eight lanes remain nearest the planned 80,000,
because each lane brings about 8,150 synthesized cells (`first-layout`_) and
seven lanes would come out further below it than eight are above.

Global route leaves 144 tracks over the adjusted capacity on 136 edges, all
in the channel near the arbiter (x 114 to 120 um), with free physical tracks
on every one of them. The router ends with 0 violations and the deck finds
none.

Own checks
----------

.. _own checks:

``make signoff`` ran the project's own checks after each sign-off run. On the
final build::

    scan flops in chains: 16246                      SCAN SHIFT PASS
    PASS  rtl      CHECKED 545 samples through 400 clk cycles after release, 0 unknown
    PASS  netlist  CHECKED 545 samples through 400 clk cycles after release, 0 unknown
    idle/full       5.4%  limit 15%  PASS
    twolane/full   31.6%  limit 40%  PASS
    flip-flops: 16248, behind a clock gate: 16086 (99.0%, target at least 90%)
    SLVT share of cells: 15.5% (limit 35%)
    OWN CHECKS PASS

Standard-cell power at TT, with extracted wires, was 44.2 mW in the workload
run, 2.4 mW idle and 13.9 mW with two lanes at a quarter rate. The first
build gave 5.2% and 31.1%. The macro power rests on the SRAMs' typical-only
Liberty and is an estimate.

Not checked
-----------

The deck ran on 52 of the die's 260 windows, which the command draws, and
took the SRAMs as black boxes with their LEF pins. Antenna rules do not exist
in the kit. All timing that touches the SRAMs rests on their typical-only
Liberty and is an estimate.

.. _first-layout: first-layout.rst
