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
