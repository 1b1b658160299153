First whole sign-off run
========================

The block was built from a clean folder at commit d4ca3f3 (synthesis to GDS
in about 8 minutes on 8 threads) and the whole sign-off ran on it in 59
minutes with 4 jobs. Twenty checks passed, among them slack in both modes at
every corner, clocks, sdc, constrained, exceptions, routing, lvs, power,
coverage, mutants and the bench.

::

    figures: bench_lane_evals_per_cycle=0.80349 synth_cells=68295
    cell_area_um2=11808 power_mw=114.1 setup_slack_ns=0.015272
    hold_slack_ns=0.002104
    SIGNOFF FAIL bachata_knn (not signed off): 20 passed; failed: gatesim,
    equiv, rtl, structure, crossings, ir, drc, electrical, record

Failures and causes
-------------------

equiv, rtl and gatesim::

    fail registers: 15166 of 16249 registers' next states differ from the
    synthesised netlist
    fail final/test=resetsweep: ... read of 0x000c returned 0x00000009,
    expected 0x00000008

The scan swap tied the test enable of every clock gate to ``scan_en``. That
was right for the 2,111 gates that synthesis infers with the test enable
tied low, but it also took the compute reset off the RTL's root gates, so in
the netlist a closed gate blocked the reset edge again. The swap now moves
only the gates whose test enable a tie cell drives. On the rebuilt layout
(commit 0a14244) equiv and rtl pass, and structure and crossings pass with
the lists below.

structure and crossings were missing their lists: ``ahb_hresp`` is tied low
and the byte-address, ``HTRANS[0]`` and upper ``HWDATA`` bits are not read.
The crossings are the handshake and status synchronizers, the held words
(qualified) and the reset synchronizer. The timing graph carries the
assertion of ``rst_n`` through the synchronizer's clear to every flop that
the synchronized reset reaches. That entry is taken on its reason alone.

electrical::

    fail slew/func/SS: 3 pins over; worst rebuffer993/A 0.3333 ns (at most 0.32)

On the rebuilt layout 36 pins are over, the worst at the enable pin of the
loader's root gate (0.487 ns). The enable flops sit on the free clock at the
gates, and the long nets come from their placement against the gates.

ir::

    fail drop/VDD: 3.5104 % (at most 3), 24.6 mV at g_node_bank[1].u_ram.u_macro
    fail drop/VSS: 4.2057 % (at most 3), 29.4 mV at g_node_bank[3].u_ram.u_macro

drc::

    fail rule/M7.W.2: 47 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 529 of 'Min. spacing between V6 : 45nm'

Both come from the grid's M6 to M9 via stacks, whose M7 pads are as wide as
the M9 straps and whose V6 cuts are closer than the deck allows. The drop
builds up at the node banks, which hang on the M5 straps alone.

record had no row yet in ``runs/signoff.csv``.

Not run or not checked here: the project's own scripts (scan shift, reset
check, power ratios, gating and Vt share) were not yet part of the run.
