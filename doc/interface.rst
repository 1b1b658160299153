Bachata-KNN interface
=====================

This page gives everything that is seen at the ports and registers of
``bachata_knn``. The cycle rules behind it are in the Bachata-KNN
specification. Numbers are for ``LANES`` = 8 unless a formula is given.

Ports
-----

Every output is driven by a flip-flop, through at most an inverter (the
scan flip-flops of the library have only an inverted output) and a port
buffer. ``ahb_hresp`` is tied low through a buffer. Every input goes straight
into a flip-flop, except the following, which feed next-state logic directly:

- ``result_tready`` and the AHB-Lite address-phase inputs (``ahb_hsel``,
  ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
  ``ahb_hready``). They are needed in the cycle in which they are sampled,
  because a registered ``result_tready`` cannot tell whether the word on the
  stream was taken, and a registered address phase cannot produce read data
  in the data phase that follows it.
- ``hresetn``, a synchronous reset, which reaches the next-state logic and
  the enables of the register block's clock gates on ``hclk``.
- ``rst_n``, which clears the two flip-flops of the reset synchronizer
  asynchronously, and through one gate the flip-flops of ``query_tready``,
  ``load_tready`` and ``result_tvalid``, so that these three outputs fall at
  most 400 ps after ``rst_n`` is asserted (SS, pin to pin).

Some inputs are never read, because the registers are decoded on word
addresses, hold at most eight bits, and only ``HTRANS[1]`` tells NONSEQ and
SEQ from IDLE and BUSY: ``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and
``ahb_hwdata[31:8]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - Compute clock, 1.35 GHz (740.7 ps)
   * - ``hclk``
     - in
     - 1
     -
     -
     - Fabric clock, 450 MHz (2,222 ps), asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Compute reset, active low, asserted asynchronously, released through a synchronizer
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 1,000 ps
     - Fabric reset, active low, synchronous to ``hclk``
   * - ``query_tdata``
     - in
     - 64
     - ``clk``
     - 300 ps
     - Query: ID in bits 15:0, x, y, z (signed) in 31:16, 47:32, 63:48
   * - ``query_tvalid``
     - in
     - 1
     - ``clk``
     - 300 ps
     -
   * - ``query_tready``
     - out
     - 1
     - ``clk``
     - 300 ps
     -
   * - ``result_tdata``
     - out
     - 256
     - ``clk``
     - 330 ps
     - Result word, see below
   * - ``result_tvalid``
     - out
     - 1
     - ``clk``
     - 330 ps
     -
   * - ``result_tready``
     - in
     - 1
     - ``clk``
     - 330 ps
     - Feeds next-state logic
   * - ``load_tdata``
     - in
     - 128
     - ``clk``
     - 370 ps
     - Tile beat, see below
   * - ``load_tvalid``
     - in
     - 1
     - ``clk``
     - 370 ps
     -
   * - ``load_tlast``
     - in
     - 1
     - ``clk``
     - 370 ps
     - Marks beat 1087
   * - ``load_tready``
     - out
     - 1
     - ``clk``
     - 370 ps
     -
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - 1,000 ps
     - Feeds next-state logic
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - 1,000 ps
     - Byte address, feeds next-state logic, bits 1:0 unread
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - 1,000 ps
     - Bit 1 feeds next-state logic, bit 0 unread
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1,000 ps
     - Feeds next-state logic
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - 1,000 ps
     - Feeds next-state logic
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - 1,000 ps
     - Bits 7:0 registered at the port, bits 31:8 unread
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - 1,000 ps
     - Feeds next-state logic
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - 1,000 ps
     -
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 1,000 ps
     -
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 1,000 ps
     - Always 0 (OKAY)
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable, also the clock gates' test enable. 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     -
     - Bypasses the reset synchronizer. 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - ``clk``, chain 15 ``hclk``
     - 150 ps, 1,000 ps in shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``, chain 15 ``hclk``
     - 150 ps, 1,000 ps in shift
     - Scan chain outputs, tied low in the RTL and connected when the chains are stitched

The integration assumes that each input is driven by a BUFx4 of the LVT
library (``BUFx4_ASAP7_75t_L``) and that each output sees 4 fF. Budgets are
input and output delays counted from the mean clock arrival at the block's
registers. In scan shift mode every port gets 1,000 ps of the 5 ns shift
period. In functional mode the scan ports carry no data and keep 150 ps so
that they stay timed.

Streams
-------

All three streams follow AXI4-Stream. A transfer takes place on a ``clk``
edge at which both valid and ready are high. ``query_tready``,
``load_tready`` and ``result_tvalid`` fall at most 400 ps after ``rst_n`` is
asserted (SS, pin to pin), so no transfer takes place at a ``clk`` edge at
which ``rst_n`` has been low that long, and stay low while the compute domain
is in reset and for the cycles that the specification gives after it.

Query word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Query ID, returned in the result
   * - 31:16
     - x, signed
   * - 47:32
     - y, signed
   * - 63:48
     - z, signed

``query_tready`` is high only while a valid tile is loaded, the compute side
holds a configuration from the fabric side, no load is pending or running,
the lane enable mask is not zero, and the dispatch queue has room.

Tile load
~~~~~~~~~

A tile is 1,088 beats. The beats are written into the banks as they arrive.

.. list-table::
   :header-rows: 1

   * - Beat
     - Content
   * - 0 to 63
     - Node words ``4k`` to ``4k+3`` for beat ``k``, 28 bits each, node ``4k+i``
       in bits ``28i+27:28i``. Bits 127:112 are ignored. Field 3 of beat 63
       (node 255) is stored and never read.
   * - 64 to 1087
     - Beat ``64+m`` carries slots ``2i`` (bits 63:0) and ``2i+1`` (bits
       127:64) of bucket ``m div 4``, with ``i = m mod 4``

Node word, 28 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Split value, signed
   * - 17:16
     - Split dimension, 0 = x, 1 = y, 2 = z. The value 3 is read as 2
   * - 21:18
     - Fill count of the left bucket, 0 to 8 (bottom nodes only)
   * - 25:22
     - Fill count of the right bucket, 0 to 8 (bottom nodes only)
   * - 27:26
     - Reserved, ignored

A fill count above 8 is read as 8. Point words have the query word's format
with the host point ID in bits 15:0.

A load starts when ``load_tvalid`` is seen while no query is in flight. A
query is in flight from the edge on which it is accepted until the edge on
which its result is taken from the result stream. While a load is pending,
``query_tready`` is low. ``load_tready`` then stays high until the beat that
carries ``load_tlast``. The tile becomes valid with a beat 1087 that carries
``load_tlast``. The first beat of every load clears the tile valid status, so
a rejected load also destroys the previous tile.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``load_tlast`` on beat 1087
     - Tile valid, load error status cleared
   * - ``load_tlast`` on an earlier beat
     - Load rejected: tile not valid, load error status set, load error
       counter incremented. The next beat is beat 0 of a new load.
   * - No ``load_tlast`` on beat 1087
     - Load rejected as above when beat 1087 is taken. Beats up to and
       including the next one with ``load_tlast`` are taken and dropped.
   * - ``load_tvalid`` while queries are in flight
     - The load waits until none is in flight, and holds off new queries

Result word
~~~~~~~~~~~

One result word is sent for every accepted query, in completion order
(specification, Result collector). Unused bits are zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Query ID
   * - 18:16
     - Number of valid neighbours, 0 to 4
   * - 23:19
     - Zero
   * - 28:24
     - Point reads elided, 0 to 24
   * - 31:29
     - Zero
   * - 36:32
     - Points evaluated, 0 to 24
   * - 39:37
     - Zero
   * - 41:40
     - Buckets visited, 1 to 3
   * - 45:42
     - Lane that served the query, 0 to ``LANES`` - 1 (from revision 1.2;
       zero before)
   * - 46
     - Approximate flag: high when bits 28:24 are not zero, that is when at
       least one point read of the query was elided (from revision 1.4;
       zero before)
   * - 47
     - Zero
   * - 52i+63:52i+48
     - Neighbour ``i`` (``i`` = 0 to 3): host point ID
   * - 52i+99:52i+64
     - Neighbour ``i``: squared distance, 36 bits

Neighbour 0 is the nearest. Neighbours are in ascending order of (squared
distance, memory address), and the memory address of slot ``j`` of bucket
``b`` is ``8b + ((b + j) mod 8)``.

AHB-Lite registers
------------------

The subordinate answers every transfer with OKAY. It inserts no wait state,
except one on a read whose address phase directly follows the address phase
of a write. Only word transfers (``ahb_hsize`` = 2) write. Other sizes are
answered and have no effect. Reads of unlisted addresses return zero, and
writes to them have no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``LANE_ENABLE``
     - RW
     - all ones
     - Bit ``i`` enables lane ``i``, bits ``LANES-1:0``
   * - 0x004
     - ``BACKTRACK``
     - RW
     - 2
     - Bits 1:0, the backtrack bound. 3 is read as 2
   * - 0x008
     - ``DEFER_LIMIT``
     - RW
     - 15
     - Bits 3:0, losses before a point read is elided
   * - 0x00C
     - ``STATUS``
     - RO
     - see text
     - Bit 0 tile valid, bit 1 busy, bit 2 load error, bit 3 compute domain
       in reset, bit 4 configuration transfer pending, bit 5 snapshot pending.
       Bit 4 is the fabric side's dirty flag or request (specification,
       Clock domain crossings)
   * - 0x010
     - ``SNAPSHOT``
     - RW
     - 0
     - Writing 1 to bit 0 requests a counter snapshot. Reads bit 0 as the
       pending flag
   * - 0x014
     - ``INFO``
     - RO
     - 0x1408
     - Bits 7:0, the number of lanes (8). Bits 15:8, the block's revision:
       major in 15:12 and minor in 11:8, 0x14 for revision 1.4 (0x12 for
       revisions 1.2 and 1.3, zero up to revision 1.1). Bits 31:16 read zero
   * - 0x020
     - ``QUERIES``
     - RO
     - 0
     - Queries accepted
   * - 0x024
     - ``RESULTS``
     - RO
     - 0
     - Results sent
   * - 0x028
     - ``POINTS``
     - RO
     - 0
     - Points evaluated
   * - 0x02C
     - ``ELIDED``
     - RO
     - 0
     - Point reads elided
   * - 0x030
     - ``POINT_DEFERRALS``
     - RO
     - 0
     - Point requests that lost arbitration
   * - 0x034
     - ``NODE_DEFERRALS``
     - RO
     - 0
     - Node requests that lost arbitration
   * - 0x038
     - ``ACTIVE_CYCLES``
     - RO
     - 0
     - ``clk`` cycles with a query in flight
   * - 0x03C
     - ``LOAD_ERRORS``
     - RO
     - 0
     - Rejected tile loads

Bits outside a register's fields read zero and ignore writes
(``LANE_ENABLE``: bits ``LANES`` and above).

The counters are 32 bits wide, count on ``clk``, wrap, and are cleared by
``rst_n``. The registers 0x020 to 0x03C show the values of the last completed
snapshot and are cleared by ``hresetn``. Status bits are taken through
two-flop synchronizers, so they lag the compute domain by two to three
``hclk`` cycles. Right after ``hresetn`` bit 4 reads 1, because the
configuration is then sent again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Outcome
   * - One bank, several lanes in one cycle
     - Round-robin grant from the bank's pointer. The pointer moves to the lane
       after the one granted, and stays in a cycle without requests
   * - Several lanes completing in one cycle
     - Their results leave in ascending lane order
   * - Several free lanes for one query
     - The lowest enabled lane, except the lane that was handed a query in
       the cycle before
   * - A configuration write while a transfer to ``clk`` is running
     - The new values follow in a second transfer. The compute side never
       sees a mix of two writes
   * - A register write and a read of the same register in back-to-back
       transfers
     - The read waits one cycle and returns the written value (for
       ``SNAPSHOT``, its pending flag, which a write of 1 sets)
   * - A load and queries
     - A load waits for every query in flight, and new queries wait for the
       load
   * - Lane enable mask written to zero while queries wait in the dispatcher
     - ``query_tready`` falls, and the waiting queries still go to lanes of
       the last non-zero mask
   * - ``rst_n`` alone
     - The compute domain restarts. Queries in flight are lost, and the tile
       becomes invalid. The registers keep their values and are sent again
   * - ``hresetn`` alone
     - The registers return to their reset values, which are then sent to
       the compute side. Queries and loads go on

Revision history
----------------

.. list-table::
   :header-rows: 1

   * - Revision
     - ``INFO``
     - Change at the ports
   * - 1.0 and 1.1
     - 0x0008
     - First release. Result bits 47:42 read zero
   * - 1.2 and 1.3
     - 0x1208
     - Result bits 45:42 give the lane that served the query
   * - 1.4
     - 0x1408
     - Result bit 46 is the approximate flag
