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
read, and checks the stream and bus protocols on its own. ``+test=NAME`` picks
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
