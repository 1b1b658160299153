Verification
============

The reference model (``model/knn_model.py``) is a cycle-accurate Python
model of the whole block, written from the specification. It steps both
clocks at the testbench's exact edges, in whole picoseconds, and writes each
case's stimulus and expected outputs into ``tests/cases/NAME/``
(``model/gen_cases.py``, ``make cases``). CI generates the cases again and
fails on any difference from the committed files.

The top-level testbench (``tb/bachata_knn_tb.sv``) is written from this page
and interface.rst. It reads one case, drives every port exactly as the case
says, checks every result word, its order and its cycle, checks every AHB-Lite
read, and checks the stream and bus protocols on its own. What the parent
samples at an edge is the value in front of it, so once ``rst_n`` has been
released, ``query_tready``, ``load_tready`` and ``result_tvalid`` must be low
in front of every ``clk`` edge at which ``rst_n`` is low, and 1 ps after
every edge from the third ``clk`` edge of a compute reset. At power-up, whose
flops start unknown, only the latter applies. The benches simulate without
delays, so the time that the three outputs take to fall after ``rst_n`` is
checked on the layout instead (``make reset-assertion``, specification,
Resets). ``+test=NAME`` picks
``tests/cases/NAME``. The last line of a run is ``BENCH PASS`` or
``BENCH FAIL``.

Case files
----------

Every file is read with ``$readmemh``, one record a line, fields packed from
the most significant end in the order given.

.. list-table::
   :header-rows: 1

   * - File
     - Record
   * - ``case.hex``
     - 32-bit words: 0 ``clk`` period (ps), 1 first ``clk`` rising edge (ps),
       2 ``hclk`` period (ps), 3 first ``hclk`` rising edge (ps), 4 run
       length in ``clk`` cycles, 5 query records, 6 load records, 7 AHB
       records, 8 reset records, 9 expected results, 10 words in
       ``ready.hex``, 11 first cycle of the throughput window, 12 end cycle
       of the window (0: no figure), 13 lanes enabled in the window
   * - ``query.hex``
     - earliest cycle (32), ``query_tdata`` (64)
   * - ``load.hex``
     - earliest cycle (32), ``load_tlast`` (4, value 0 or 1), ``load_tdata``
       (128)
   * - ``ahb.hex``
     - earliest ``hclk`` cycle (32), kind (8: 0 word read, 1 word write,
       2 one idle cycle with ``ahb_hsel`` high, 3 byte write), address (16),
       write data (32), expected read data (32), read mask (32)
   * - ``reset.hex``
     - assertion time (32, ps), release time (32, ps), which (8: 1 ``rst_n``,
       2 ``hresetn``, 3 both)
   * - ``ready.hex``
     - 32 bits of ``result_tready``, bit ``i`` of word ``k`` for cycle
       ``32k + i``. Cycles past the last word have it high
   * - ``expect.hex``
     - transfer cycle (32), result word (256)

Cycle ``n`` of ``clk`` starts at its rising edge ``n``, at
``first + n * period``. The testbench changes every input 1 ps after a rising
edge of its clock, so a value driven in cycle ``n`` is sampled at edge
``n+1``. Records are used in file order:

- A query or beat is presented from cycle ``max(earliest, cycle after the
  previous transfer)`` and held until it is taken.
- AHB records are issued in order, the address phase of record ``i`` in
  ``hclk`` cycle ``max(earliest, first free cycle)``, pipelined as AHB-Lite
  allows and stretched by wait states. ``ahb_hready`` is the block's
  ``ahb_hreadyout``. Between records the bus is idle with ``ahb_hsel`` low.
- A reset record drives the reset low at its assertion time and high at its
  release time. Both resets are low from time 0 until the first record
  releases them. Reset edges never fall on a clock edge.
- ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

The transfer cycle of a result is the cycle in which ``result_tvalid`` and
``result_tready`` are both high. Where a case has a window, the testbench
prints ``FIGURE lane_evals_per_cycle X``: the points evaluated in the results
taken in cycles ``[first, end)``, divided by the lanes enabled and the
window's length.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``test=workload``
     - Full load on a full random tile, all lanes, result stream always ready.
       Prints ``lane_evals_per_cycle`` and gives the activity for power. Two
       counter snapshots in full load check the counters once they have
       carried into their upper bits
   * - ``test=idle``
     - Both clocks running, a tile loaded, no query: activity for idle power
   * - ``test=twolane``
     - Two lanes enabled, queries at a quarter of the peak query rate of the
       workload run: activity for the two-lane power figure
   * - ``test=elision``
     - Deferral limits 0 and 2 under heavy conflict, so reads are elided,
       and a counter snapshot with thousands of elided reads
   * - ``test=empty``
     - An empty tile, and empty buckets with backtrack bound 0: every query
       ends with an end token
   * - ``test=config``
     - Lane enable, bound and limit changes in traffic, including a mask of
       zero with queries waiting in the dispatcher. Queries whose nearest
       points tie across the wall between the home bucket and its first
       candidate, for every tree level, so that the order of the list rests
       on each bucket bit of the memory address
   * - ``test=backpressure``
     - Long result backpressure with mixed bucket sizes
   * - ``test=loaderr``
     - Early ``load_tlast``, missing ``load_tlast``, and queries refused
       after a rejected load. ``rst_n`` alone while the tile is invalid and
       nothing is in flight, followed by a snapshot that must read zero
   * - ``test=fourthbest``
     - A small home bucket after a query with a close fourth-best. Queries
       whose second candidate's plane distance equals the fourth-best (not
       visited) or lies one below it (visited), on lane 0 alone and on all
       lanes
   * - ``test=resets``
     - Each reset alone in traffic, with an AHB write and read in the first
       ``hclk`` cycle after ``hresetn``, and ``rst_n`` alone after a
       configuration write
   * - ``test=resetsweep``
     - Both resets together at minimum length, at each ``clk`` phase of a
       configuration transfer, and a reset after idle followed by a bank
       conflict
   * - ``test=regs``
     - Every register, counter snapshots, byte writes, unmapped addresses and
       back-to-back write and read

Cases of the 1.5 GHz rating
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.5 GHz rating (``signoff/bachata_knn_1500.toml``) has the same twelve
runs and the directed case, on cases named ``NAME_1500``.
``model/gen_cases.py`` writes them beside the 1.35 GHz cases from the same
case functions and seeds, with ``clk`` at 667 ps and ``hclk`` at 2,222 ps.
``python3 model/gen_cases.py --check`` compares both sets, and the 1.35 GHz
files have stayed the same byte for byte. Because the testbench takes both
periods from ``case.hex`` and fails a run whose ``+period_ns`` is more than
1% off, a 1.35 GHz case cannot pass under the 1.5 GHz rating by mistake.

Stimulus given in ``clk`` cycles keeps its cycles, and AHB records keep their
``hclk`` cycles, so everything that crosses between the clocks lands on other
``clk`` cycles. Power-up takes 13 ``clk`` cycles instead of 12, and most
cases give the same result words one or two cycles later. The minimum reset
lengths are unchanged: 8,888 ps for ``rst_n`` (four ``hclk`` periods are
longer than eight ``clk`` periods at both rates) and two ``hclk`` periods for
``hresetn``. Four cases needed changes to keep what they test:

``config``
   The ``hclk`` clock starts 1,111 ps after ``clk`` rather than 1,000 ps, so
   that the request of the 0x81 mask still rises at ``hclk`` edge 1000 on a
   ``clk`` edge (3333). Across the case's eleven transfers, the first
   ``clk`` edge comes 0 to 658 ps after the request rises (0 to 488 ps at
   741 ps).

``resetsweep``
   A configuration transfer lasts five ``hclk`` periods, which hold 16 or 17
   ``clk`` edges at 667 ps and 15 at 741 ps, and the 22 steps still cover
   it. At 741 ps the phase between the clocks moves 1 ps per ``hclk``
   period, but at 667 ps it jumps from step to step, and step 11 sees the
   first ``clk`` edge 13 ps after the request. A reset 50 ps after the
   request would skip cycle 11 there, so a reset now goes halfway to the
   first edge wherever that edge comes less than 100 ps after the request.
   The generator asserts that the steps put a reset in every ``clk`` cycle
   of the transfer, cycles 0 to 17.

``approximate``
   Bursts 9 and 10 must see the limit return to 15 exactly 36 and 48 cycles
   after they start. At 667 ps no write lands exactly 36 cycles after the
   earliest start of burst 9, so the generator starts each of the two bursts
   at the first cycle from which one does (2 and 1 cycles later). Their
   elided counts are those of the table in Directed case. In burst 5,
   ``hresetn`` lands the reset limit 72 cycles into the burst instead of 69,
   and its counts above zero are 5, 6, 6, 11, 12, 15, 15, 18, 23, 23, 24,
   24.

``regs``
   The model's run ends 60 ``hclk`` cycles after the last snapshot rather
   than at a fixed ``clk`` cycle, which came too early at 667 ps.

The ``rst_n`` of ``test=resets`` that falls 900 ps after a configuration
request rises is left in picoseconds. It still falls before the
configuration lands, now after the second synchronizer stage has taken the
request rather than the first. The two-lane case sends a query every 14.71
cycles, a quarter of the 0.2720 queries per cycle of the workload case, at
both rates.

``python3 model/gen_cases.py`` at commit 14b6e1d prints these summaries:

.. list-table::
   :header-rows: 1

   * - Case
     - Results
     - Flagged
     - Elided, 741 ps
     - Elided, 667 ps
     - Cycles, 741 ps
     - Cycles, 667 ps
   * - ``workload``
     - 3,300
     - 0
     - 0
     - 0
     - 13,338
     - 13,339
   * - ``idle``
     - 0
     - 0
     - 0
     - 0
     - 3,087
     - 3,289
   * - ``twolane``
     - 204
     - 0
     - 0
     - 0
     - 4,235
     - 4,237
   * - ``elision``
     - 800
     - 494
     - 3,596
     - 3,596
     - 3,810
     - 3,811
   * - ``empty``
     - 400
     - 0
     - 0
     - 0
     - 3,487
     - 3,541
   * - ``config``
     - 798
     - 0
     - 0
     - 0
     - 4,991
     - 5,145
   * - ``backpressure``
     - 700
     - 0
     - 0
     - 0
     - 4,415
     - 4,417
   * - ``loaderr``
     - 300
     - 0
     - 0
     - 0
     - 5,937
     - 5,938
   * - ``fourthbest``
     - 224
     - 0
     - 0
     - 0
     - 4,273
     - 4,274
   * - ``resets``
     - 477
     - 1
     - 1
     - 1
     - 4,723
     - 4,679
   * - ``resetsweep``
     - 33
     - 8
     - 48
     - 48
     - 5,269
     - 5,452
   * - ``regs``
     - 250
     - 0
     - 0
     - 0
     - 3,369
     - 3,582
   * - ``approximate``
     - 148
     - 49
     - 708
     - 723
     - 6,051
     - 6,060

The workload's ``lane_evals_per_cycle`` is 0.8035 at both rates, over the
window from cycle 1606 to 13198 (1607 to 13199 at 667 ps). The model's tests
read the committed cases of both ratings, and check the periods and record
counts in each header, the reset lengths, this figure against 0.6 and the
two-lane rate.

On commit 7ac0d6d, ``signoff run signoff/bachata_knn_1500.toml --only
lock,design,bench --out /var/cache/bachata/cases15/bench -j 4`` passed all
twelve runs of the top-level testbench with ``+period_ns=0.6667``, and
``lane_evals_per_cycle`` read 0.803485. The bench check runs the top-level
testbench alone, and the extra benches run only for coverage and mutants.
``signoff run signoff/bachata_knn_1500.toml --only coverage --out
/var/cache/bachata/cases15/coverage -j 4`` ran them all, and every run gave
``BENCH PASS``: the twelve runs of the power testbench, the seven runs of the
lane testbench and ``test=approximate_1500``. Coverage was 100% of lines and
99.4% of branches, with the same two branches missed as at 1.35 GHz.

The power testbench judges its gate rules only in runs named exactly
``idle`` and ``twolane``, and that file is locked. A fourth testbench,
``tb/bachata_knn_idle_tb.sv`` (top ``bachata_knn_idle_tb``), therefore runs
the power testbench unchanged inside it and forces its gate rules on in
``test=idle_1500`` and ``test=twolane_1500``. Nothing of the power testbench
is copied, and its probes, its rules and its check that all twelve gates were
found stay in that file. The new testbench also takes ``test=idle`` and
``test=twolane``, and fails any other run, which would check nothing new. The
grade's configuration runs it as an extra bench, and ``make idle-bench
SIGNOFF_CONFIG=bachata_knn_1500`` runs both runs in the simulator.
The fault ``collector_gate_one_late`` keeps the result collector's gate
enable high for one cycle after its wake falls. ``test=twolane_1500`` of the
new testbench fails on it at cycle 4176 (collector clock runs while the unit
is idle), and the power testbench passes both runs of the grade. Sign-off's
bench check runs only the top-level testbench, so the fault's entry in the
configuration runs the make target instead.

Clock gating, bank enables and operand isolation
------------------------------------------------

A root gate that never closes, a bank enabled in a spare cycle or a squarer
operand that moves without a point changes power alone, so the results never
show it. These behaviours are checked by a second testbench,
``tb/bachata_knn_power_tb.sv`` (top ``bachata_knn_power_tb``), which runs
the top-level testbench unchanged inside it, with the same twelve runs, and
watches the design through probes bound to its cells. The top-level testbench
itself must stay outside the design, so it carries none of these checks.
Sign-off runs the second testbench for coverage and mutants as an extra
bench of ``signoff/bachata_knn.toml``. Sign-off does not count an extra
bench at a release, so the mutant figures of a release run come from the
top-level testbench alone.

The probes are bound by module, which keeps them working on the flattened RTL
that the mutant check simulates:

.. list-table::
   :header-rows: 1

   * - Probe
     - Bound to
     - Present in
   * - Gated clock edges
     - every root clock gate cell (``ICGx1_ASAP7_75t_L``)
     - RTL and mutant runs
   * - Bank chip and write enables
     - every SRAM macro
     - RTL and mutant runs
   * - Bank grants
     - ``knn_arbiter``
     - RTL runs only
   * - Squarer operands
     - ``knn_lane``
     - RTL runs only

The flattened RTL keeps no arbiter or lane instance, so the last two probes
bind to nothing there and the bank rule falls back to its port form. The
testbench checks that it found all twelve gates and all twelve banks, and all
eight lanes whenever it found the arbiter. The sign-off netlist runs use the
top-level testbench alone, so none of these checks runs on the synthesized or
final netlist.

Rules
~~~~~

Edge ``k`` of a gated clock follows its enable flip-flop, which is set from
the unit's activity in cycle ``k-2``, or the synchronized reset, which holds
the gate open before edge ``k`` whenever ``rst_n`` was low at any time from
edge ``k-2`` on. The specification sets the hand-over and the lane's gate
enable in the same cycle, and the rules below follow from that and from the
unit enables in the RTL. All terms are read at the ports, where a query is
in flight from the edge on which it is accepted until the edge on which its
result is taken, and the loader is active in cycle ``n`` when ``load_tvalid``
was high in ``n-1``, ``load_tready`` is high in ``n``, or a beat was
transferred in ``n-2``.

.. list-table::
   :header-rows: 1

   * - Clock
     - May have an edge at ``k`` only if, in cycle ``k-2``
   * - Each lane
     - a query is in flight
   * - Arbiter, crossbars and banks
     - a query is in flight or the loader is active
   * - Loader
     - the loader is active
   * - Result collector
     - a query is in flight
   * - Counters
     - ``query_tready`` is high in ``k-1``, a query is in flight in ``k-2``
       or ``k-3``, ``result_tvalid`` is high, or the loader is active

The counters keep their clock while the query port is open, because a query
can be accepted in any such cycle and its event is registered at the next
edge. Their clock therefore runs through most of the idle run, and only the gaps with the
port closed test their gate. Every gated clock must have an edge at ``k``
when ``rst_n`` was low at any time between the falling edges of ``clk`` in
cycles ``k-2`` and ``k-1``. The history is sampled at the falling edge, so
the reset windows of the first rule round outwards by half a cycle. A
reset never falls on a clock edge, so this never hides a stuck-open gate
outside a reset. The gate rules are judged in ``test=idle`` and
``test=twolane`` from cycle 3 on. They also held in all twelve runs when
tried once.

Outside a reset and the cycle after it, a bank's chip enable is asserted for
a read only while a query is in flight and, on the RTL, only in a cycle in
which the arbiter grants that bank. A write needs an active loader. These are
judged in every run. A broken rule stops the run with ``$error``.

On the RTL, a point granted to a lane in cycle ``g`` loads the lane's
crossbar register at edge ``g+2``, its input register at ``g+3``, the
magnitudes (the squarer operands) at ``g+4``, the half products at ``g+5``
and the squares at ``g+6``. None of these registers may change at any other
edge, so they hold still while the lane is idle, disabled or waiting on a
deferred read. This is judged in every run from cycle 3 on, since the data
registers have no reset.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each rule was seen to fail once on an altered copy of the RTL, built outside
the repository with ``bachata_knn_power_tb``:

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - Message
   * - Arbiter gate enable ORed with 1
     - ``test=idle``, ``test=twolane``
     - cycle 1107: arbiter clock runs while the unit is idle
   * - Gates' test enable without ``~rst_n_sync``
     - ``test=idle``, ``test=twolane``
     - cycle 3: lane 0 clock stopped while rst_n holds the gates open
   * - Point bank chip enable tied to 1
     - ``test=idle``, ``test=twolane``, ``test=workload``
     - cycle 13: bank 0 enabled with no query in flight
   * - Magnitude register of the distance pipeline loaded every cycle
     - ``test=twolane``, ``test=workload``
     - magnitudes changed with no point granted 4 cycles before

In the mutant check with seed 2, ``test=idle`` of this testbench caught
three mutants that change power alone: point bank 5's chip enable stuck at 1
(``rtl/knn_point_ram.sv:11``), the arbiter gate's test enable stuck at 1
(``rtl/knn_clock_gate.sv:9``) and ``|point_req`` stuck at 1 in the arbiter's
wake term (``rtl/knn_arbiter.sv:181``).

Held clock gate of the scanner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's scanner loads its candidate copies (``bound_held``,
``bucket_held``, ``fill_held`` and ``plane_held``, 94 bits) only in the cycle
after a start, through a clock gate of its own (``u_held_gate``, enable
``just_started``, test enable ``scan_en``). The copies hold the same values
with or without the gate, so no port shows whether it works. A fifth
testbench, ``tb/bachata_knn_held_tb.sv`` (top ``bachata_knn_held_tb``), runs
the top-level testbench unchanged inside it and probes the eight gates.

The gate latches its enable while the lane clock is low, and
``just_started`` changes only on lane clock edges. The held clock therefore
has an edge at ``k`` exactly when the lane clock has one and ``just_started``
or ``scan_en`` was high in cycle ``k-1``. The gate has no reset term, because
the copies have no reset, and the lane's reset clears ``just_started``. The
testbench judges this rule in both directions from cycle 3 on, so a gate
left open and a gate that misses a load both fail. It also fails a lane
that returns a result while its held clock has never run, a run that takes
queries with no held clock edge at all, and a gate found in fewer than eight
lanes. The enable is read in the scanner, so that an enable pin tied high
still fails. The flattened RTL of the mutant check keeps the gate cells under
their instance names but no scanner, and there the enable is read at the
gate's pins.

Both configurations run the testbench as an extra bench in ``test=workload``
and ``test=twolane`` (``_1500`` for the grade), and ``make held-bench`` runs
the same two runs of the rating that ``SIGNOFF_CONFIG`` names in the
simulator. On the clean RTL every lane's held clock has exactly one edge per
result in both runs, and all thirteen cases of both ratings passed when
tried once. Two faults in ``tests/faults/`` act on the gate alone, and every
run of the top-level testbench passes with either. Each configuration lists
both, judged by ``make held-bench``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - First error in ``test=workload``
   * - ``held_gate_removed``
     - The gate is removed, and the copies load on the lane clock with
       ``just_started`` as their enable
     - cycle 1: held clock gate found in lanes 00000000, expected all 8
   * - ``held_gate_one_late``
     - The gate stays open for one cycle after ``just_started`` falls, so
       the copies load twice with the same values
     - cycle 1129: lane 0 held clock has an edge with just_started and
       scan_en low in the cycle before

With the gate removed, every result also fails as a lane whose held clock
never ran, and the run ends with ``3300 queries taken, yet no held clock
ever ticked``. The other checks were each seen to fail once on an altered
copy of the RTL, built outside the repository:

.. list-table::
   :header-rows: 1

   * - Change
     - Message
   * - Gate enable ANDed with ``~descent_bound[1]``
     - lane 0 held clock missed a lane clock edge with its enable high in the
       cycle before
   * - Gate clock given a second pulse 200 ps after each lane clock edge
     - lane 0 held clock has 2 edges in one cycle
   * - ``LANES`` set to 7
     - held clock gate found in lanes 01111111, and scanner enable probed in
       lanes 01111111

Lane field and revision
-----------------------

Revision 1.2 puts the index of the serving lane into bits 45:42 of every
result word and the revision 0x12 into ``INFO`` bits 15:8 (Bachata-KNN
interface, Result word and AHB-Lite registers). The top-level testbench
compares these fields with the model's words. A third testbench,
``tb/bachata_knn_lane_tb.sv`` (top ``bachata_knn_lane_tb``), checks them
against values that it works out from the specification alone, so that a
mistake shared by the model and the RTL would still show. It drives only the
ports, loads the tile of the workload case, and takes each query's
coordinates from a point of that tile.

The expected lane follows from the dispatch rule (Bachata-KNN specification,
Query port and dispatcher). On an idle engine, queries handed out in
consecutive cycles go to the enabled lanes in ascending order, one each,
because a lane's descent stage stays full for at least 16 cycles and the
lane served in the cycle before is left out. For example, with
``LANE_ENABLE`` at 0xA5 a run of four queries goes to lanes 0, 2, 5 and 7. The
testbench therefore sends at most one query per enabled lane at a time, or
enables one lane alone, and knows the lane of every query ID. Every result
must come from a query in flight, carry its lane in bits 45:42, have zeros
in bits 39:37 and 47, and have bit 46 high when bits 28:24 are not zero and
low otherwise (revision 1.4). A mask takes effect once the compute side has
taken it, which the testbench waits for by reading ``STATUS`` from the third
``hclk`` cycle after the write until bit 4 is clear. While ``result_tready``
is low a word on the stream must not change, and ``query_tready``,
``load_tready`` and ``result_tvalid`` are judged around a compute reset as in
the top-level testbench. Every run ends with a read of ``INFO``, which must return
0x00001408. A mismatch prints a ``BENCH FAIL`` line, and the run stops after
five.

Resets are applied at their minimum lengths and change away from clock
edges. ``rst_n`` is held for four ``hclk`` periods (8.89 ns), which also
covers eight ``clk`` periods, and ``hresetn`` is low at exactly two rising
edges of ``hclk``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``test=info``
     - ``INFO`` read in the first ``hclk`` cycle after ``hresetn``, in
       back-to-back reads, directly after a word write and a byte write to it
       (with the one wait state), at byte address 0x017, and after each reset
       alone. Addresses 0x018, 0x114 and 0x814 read zero
   * - ``test=single_lane``
     - Each lane enabled alone in turn, with five queries on it
   * - ``test=reenable``
     - All lanes, then masks 0xA5 and 0x5A. A mask of zero written while
       two queries wait for lane 1, which still serves them, then a query
       left untaken for 40 cycles with ``query_tready`` low. Mask 0x81 then
       sends it to lane 0 and the next one to lane 7, and all lanes follow
   * - ``test=backpressure``
     - ``result_tready`` held low while lanes 6, 1, 4, 7, 0, 3, 5 and 2 each
       finish one query in turn, then high one cycle in three: the words
       must leave in that order. Then all eight lanes at once, held until
       every lane has finished
   * - ``test=compute_reset``
     - ``rst_n`` alone while lane 5 serves three queries, which must never
       return. The tile is loaded again from the first cycle after the
       release with ``query_tready`` low throughout, the kept mask sends the
       next four queries to lane 5, and all lanes follow
   * - ``test=fabric_reset``
     - ``hresetn`` alone while lanes 2 to 5 serve four queries. ``INFO`` and
       ``LANE_ENABLE`` (0xFF) are read from the first cycle after it and
       ``STATUS`` bit 4 reads 1. The four results still carry lanes 2 to 5,
       and the reset mask then sends eight queries to all lanes
   * - ``test=both_resets``
     - Both resets together while lanes 3 and 4 serve, at the length of
       ``rst_n``. ``INFO`` is read and the tile loaded from the first cycle
       after them, and the reset mask sends eight queries to all lanes

The seven runs simulate 10.5 µs together (about 14,000 ``clk`` cycles) and
take well under a second in the simulator. Sign-off runs this testbench for coverage and mutants as an extra
bench.

Which lanes finish in the same cycle cannot be told at the ports without the
model, so the ascending lane order of simultaneous completions is left to the
top-level testbench. The same holds for the other fields of the result word.

Faults
~~~~~~

Apart from ``collector_gate_one_late`` (Cases of the 1.5 GHz rating) and
the two faults of the scanner's held clock gate (Held clock gate of the
scanner), the fault patches in ``tests/faults/`` fall into two groups. The
six below break the revision 1.2 logic, the lane field and the revision in ``INFO``
(``revision_bit_flipped`` was written again for revision 0x14). The six in
Revision 1.4 break the approximate flag and the ``INFO`` bits that revision
1.4 changed. ``signoff/bachata_knn.toml`` lists all twelve as
``[[fault]]`` entries that the top-level testbench must catch, and
``signoff/bachata_knn_1500.toml`` names the same runs of the grade's cases.
The whole sign-off runs of release 1.5 caught all twelve at both ratings. Sign-off gives an extra bench
no item of its own that a fault can name, so the other columns come from
``--only bench`` runs on patched copies: the top-level and lane testbench
columns from copies of commit 9f4d7f1 that Revision 1.4 describes
(``build/faults/``), and the ``test=approximate`` column from copies of
commit ffd6fdb, whose directed case is longer.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Top-level testbench
     - ``test=approximate``
     - Lane testbench
   * - ``lane_six_index_bit``
     - Lane 6 sets bit 42, so its results name lane 7
     - every run but ``test=idle``, which has no query, and
       ``test=twolane``, ``test=resetsweep`` and ``test=regs``, whose lane
       masks leave lane 6 out
     - fails
     - every run but ``test=info``
   * - ``lane_field_zero``
     - Every lane writes zero into bits 45:42
     - every run but ``test=idle``
     - fails
     - every run but ``test=info``
   * - ``lane_field_moved``
     - The lane index is written into bits 47:44
     - every run but ``test=idle``
     - fails
     - every run but ``test=info``
   * - ``lane_order_reversed``
     - Lane ``i`` writes ``7 - i``
     - every run but ``test=idle``
     - fails
     - every run but ``test=info``
   * - ``revision_bit_flipped``
     - Revision bit 0 tied high, so ``INFO`` reads 0x00001508
     - ``test=regs``
     - fails
     - all seven runs
   * - ``revision_wrong_bits``
     - The revision is read in ``INFO`` bits 23:16 (0x00140008)
     - ``test=regs``
     - fails
     - all seven runs

The lane testbench reports the lane faults as a result served by a lane
outside the expected mask (for ``lane_six_index_bit``, ``query 0x011e served
by lane 7, expected a lane of mask 0x40`` in ``test=single_lane``), and the
revision faults at the first read of ``INFO`` in each run.

The other checks of the lane testbench were each seen to fail once on an
altered copy of the RTL, built outside the repository:

.. list-table::
   :header-rows: 1

   * - Change
     - Run
     - Message
   * - Collector takes the lowest queued lane instead of the oldest
     - ``test=backpressure``
     - result of query 0x0104 taken where query 0x0102 was due
   * - Output register loaded whenever a result is queued
     - ``test=backpressure``
     - result word changed while result_tready was low
   * - Mask of zero left out of ``query_tready``
     - ``test=reenable``
     - query_tready 1 while the lane enable mask is zero
   * - No wait state for a read after a write
     - ``test=info``
     - read of 0x014 took 0 wait states, expected 1
   * - Dispatch queue count kept through ``rst_n``
     - ``test=compute_reset``
     - result for query 0x0100, which is not in flight
   * - ``query_tready`` kept through ``rst_n``
     - ``test=compute_reset``, ``test=both_resets``
     - rst_n low, yet query_tready 1

Revision 1.4: approximate flag
------------------------------

Revision 1.4 sets bit 46 of every result word whose elided count (bits 28:24)
is not zero, and ``INFO`` reads 0x1408. The change is part of the RTL, the
model, the cases and both testbenches, so the main configuration
(``signoff/bachata_knn.toml``) checks it on the RTL itself like any other
function, with no patched copy and no configuration of its own.

The model sets the flag in its expected words. Its tests check the flag
against the count for 0, 1 and 24 elided reads with every other field at its
widest, on random queries and on contending queries at deferral limit 0, and
check that bits 47 and 39:37 stay zero. The top-level testbench checks on
every word, besides the model's expected word, that bit 46 equals
(bits 28:24 != 0) and that bits 47 and 39:37 are zero, so that a wrong
expected word cannot hide a fault. The lane testbench expects ``INFO``
0x1408, checks the flag against the count in every result, and runs its
all-lanes batch of ``test=backpressure`` at a deferral limit of 0 so that it
sees approximate words (7 of 16 in the unpatched run of ``build/faults/``).

Only four cases have elided reads, and so flagged words. The counts below
are those that ``python3 model/gen_cases.py`` prints at commit ffd6fdb:

.. list-table::
   :header-rows: 1

   * - Case
     - Results
     - Flagged
   * - ``elision``
     - 800
     - 494
   * - ``resets``
     - 477
     - 1
   * - ``resetsweep``
     - 33
     - 8
   * - ``approximate``
     - 148
     - 49

Directed case
~~~~~~~~~~~~~

The directed case ``test=approximate`` runs in the top-level testbench as an
extra bench of the main configuration, since that testbench already has
twelve runs. It sends bursts of 16 queries whose home buckets lie in
consecutive banks to idle lanes, so that they contend for the same bank in
every cycle:

.. list-table::
   :header-rows: 1

   * - Burst
     - Setting
     - Elided counts (model, commit ffd6fdb)
   * - 0
     - limit 15
     - 0 for all 16
   * - 1
     - limit 0, results held back 70 cycles while a flagged word waits
     - 0 (8), 1, 1, 17, 21, 23, 23, 24, 24
   * - 2
     - limit 2
     - 0 (14), 1, 2
   * - 3
     - limit 0, ``rst_n`` in mid-burst, then the tile loaded again
     - 1, 24 (the other 14 lost to the reset)
   * - 4
     - limit 0
     - 0 (8), 1, 1, 22, 23, 23, 23, 24, 24
   * - 5
     - limit 0, ``hresetn`` in mid-burst
     - 0 (4), 5, 6, 6, 8, 9, 12, 12, 15, 23, 23, 24, 24
   * - 6
     - limit 15, restored by ``hresetn``
     - 0 for all 16
   * - 7
     - limit 0
     - 0 (8), 1, 19, 23 (4), 24, 24
   * - 8
     - limit 0, results held back from the cycle in which the first flagged
       word reaches the output register, and ``rst_n`` while it waits; the
       tile loaded again
     - 0, 0 (the other 14, the held flagged word among them, lost to the
       reset)
   * - 9
     - limit 0, back to 15 in the burst's first cycles
     - 0 (11), 1, 4, 5, 7, 7
   * - 10
     - limit 0, back to 15 in mid-burst
     - 0 (12), 2, 16, 17, 19

``INFO`` is read at power-up and in the first ``hclk`` cycle after
``hresetn``, and must read 0x00001408. Bursts 9 and 10 give words with
exactly 4 and exactly 16 elided reads, so a flag that leaves out bit 26 or
bit 28 fails this run, and the generator asserts both counts. In burst 8 the
generator asserts that a flagged word waits on ``result_tready`` in the cycle
before ``rst_n`` falls, so the run checks that the reset drops a held
flagged word and that no result of the burst appears after it.

Coverage, mutants and faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures here come from the whole sign-off runs of release 1.5 (run
records, Release 1.5), on commit 6d50e27, which gave SIGNOFF PASS at both
ratings. The 1.35 GHz run used the cases above and the 1.5 GHz run the
grade's cases, and both gave the same figures. Coverage of the RTL is 100% of
lines and 99.4% of branches. The two branches
missed are the taken arms of ``cfg_bound == 2'd3`` in
``rtl/knn_descent.sv`` (line 79) and of ``test_mode`` in
``rtl/knn_reset_sync.sv`` (line 24). The mutant draw gave 29 of 30 and 20 of
20. Its one survivor is ``raw_level == 3'd7`` stuck at 1 in
``rtl/knn_descent.sv`` (line 188), and none of its mutants fell in the flag
logic or the revision, so the faults below stand in for them.

Each fault is a patch in ``tests/faults/``. The configuration names for each
the run of the top-level testbench that must catch it, and the sign-off run
caught all six. The table gives every run that failed. The top-level and
lane testbench columns come from ``--only bench`` runs on copies of commit
9f4d7f1, one for each patch, kept in ``build/faults/``. Sign-off's bench
check runs only the bench of ``design.json``, so in each copy a second and a
third run had ``design.json`` name the directed run and the lane testbench
instead. All twenty runs passed on an unpatched copy. The
``test=approximate`` column comes from the same kind of run on copies of
commit ffd6fdb, whose directed case has the bursts 8 to 10 above, and the
unpatched copy passed it.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Top-level testbench
     - ``test=approximate``
     - Lane testbench
   * - ``approximate_four_bits``
     - Flag from bits 27:24 only
     - ``test=elision``
     - fails (result 135, query ID 0x0a00, flag 0 with 16 elided reads)
     - passes
   * - ``approximate_inverted``
     - Flag inverted
     - every run but ``test=idle``
     - fails
     - every run but ``test=info``
   * - ``approximate_on_bit47``
     - Flag loaded into bit 47, bit 46 zero
     - ``test=elision``, ``test=resets``, ``test=resetsweep``
     - fails
     - ``test=backpressure``
   * - ``approximate_one_late``
     - Flag from the output register's own count, one result late
     - ``test=elision``, ``test=resets``, ``test=resetsweep``
     - fails
     - ``test=backpressure``
   * - ``revision_bit9_high``
     - ``INFO`` bit 9 left high (0x1608)
     - ``test=regs``
     - fails
     - all seven runs
   * - ``revision_bit10_low``
     - ``INFO`` bit 10 left low (0x1008)
     - ``test=regs``
     - fails
     - all seven runs

The top-level testbench reports each flag fault by its own check of bit 46
before the comparison with the expected word. The first error of each
faulted run of it:

.. list-table::
   :header-rows: 1

   * - Patch
     - Run
     - First error
   * - ``approximate_four_bits``
     - ``test=elision``
     - result 141 (query ID 0x008d) taken in cycle 1592 has the approximate
       flag 0 with 16 elided reads
   * - ``approximate_inverted``
     - ``test=workload``
     - result 0 (query ID 0x0000) taken in cycle 1165 has the approximate
       flag 1 with 0 elided reads
   * - ``approximate_on_bit47``
     - ``test=elision``
     - result 0 (query ID 0x0002) taken in cycle 1158 has the approximate
       flag 0 with 8 elided reads
   * - ``approximate_one_late``
     - ``test=elision``
     - as ``approximate_on_bit47``
   * - ``revision_bit9_high``
     - ``test=regs``
     - AHB record 5 (read of 0x0014) returned 0x00001608, expected
       0x00001408
   * - ``revision_bit10_low``
     - ``test=regs``
     - as ``revision_bit9_high``, with 0x00001008

In the lane testbench only ``test=backpressure`` has approximate words, so
it alone sees the faults that move or delay the flag. Its first error names
query 0x0108 with 4 elided reads, as ``bits 39:37 = 000 and 47 = 1, not
zero`` for ``approximate_on_bit47`` and as ``approximate flag 0 with 4 elided
reads`` for ``approximate_one_late``.
