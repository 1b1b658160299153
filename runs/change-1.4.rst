Change request and gate-level plan for revision 1.4
===================================================

The parent's result router has to split exact answers from approximate
ones. Today it must decode the elided count in bits 28:24 of every result
word to do that. Revision 1.4 gives it one bit instead, and moves the
revision in ``INFO`` on:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Result word bit 46
     - Approximate flag: high when bits 28:24 are not zero. Bits 39:37 and
       47 stay zero
   * - ``INFO`` bits 15:8
     - 0x14, so ``INFO`` reads 0x1408. Bit 9 goes from 1 to 0 and bit 10
       from 0 to 1

Release 1.3 is in the parent, and the parent's base layers for this block
are frozen. The change is therefore a metal-only ECO on the 1.3 layout, made
with the spare cells that the flow placed for it and with spare ties. No cell
is added, removed, resized or moved.

Order of the change
-------------------

The 1.3 RTL, model, benches, cases and flow are not touched, and ``make``
still builds the 1.3 layout from them. The change to the model, cases,
benches and RTL is a set of patches in ``eco/release_1_4/`` that
``make patched`` applies to a copy in ``build/patched``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 5f76696
     - Specification (Result collector, RTL freeze) and interface document
       (Result word, AHB-Lite registers)
   * - 685ce17
     - ``make patched``, which applies the patches to a copy, and
       ``make patched-model``, which runs the patched model's tests and case
       check there
   * - 7df82d2
     - Model patch: bit 46 and ``INFO`` 0x1408, with model tests that fail on
       the 1.3 model
   * - 9fc61c4
     - Cases patch: the cases written again by the patched model, and a new
       directed case, ``approximate``
   * - 11ec597
     - Bench patch: the patched benches read the patched cases, and check
       bit 46 against bits 28:24 in every result word besides the model's
       expected words; the lane bench expects ``INFO`` 0x1408
   * - 460213d
     - Six faults of the change, each caught by the patched main bench
   * - d34e351
     - RTL patch: the flag register and ``INFO`` 0x14
   * - a23832c, 5f68f86
     - This plan, and its revision after the review (design review, rows 23
       to 31), before the ECO script ran
   * - ec49ea3
     - The ECO script (``eco/release_1_4.tcl``) as planned, its change list
       and the marked spare table
   * - 731041f
     - RTL patch revised after the first ``rtl`` check (Equivalence, below),
       with the four flag faults written again
   * - 1ec708d, 50143c5
     - The synthesis that ``equiv`` compares the ECO'd netlist with keeps the
       registers that the change leaves unread


The 1.3 netlist
---------------

The result collector's output register is a row of scan flops
(``u_results.result_tdata[k]$_DFFE_PP_``, SDFHx1 with QN only). Its clock is
gated by the enable ``move`` through several clock gates that synthesis split
by fanout. Bits 24 to 27 sit at the west edge near y = 84 um and bit 28 at
(13.1, 79.9). Bits 44 to 47 sit near (1.8, 42.4) on the gated clock
``u_results._0063_`` of ``u_results.clockgate$_7``.

Synthesis kept bit 46 as a register, since its D comes from the lanes'
constant bits. The port is driven from that flop's QN (net ``_1235_``)
through the inverter ``_7678_`` and the port buffer ``output763``. Net
``_1235_`` also feeds the scan input of bit 45.

The D pins of bits 24 to 28 are on ``net9266``, ``net8309``, ``net8310``,
``net8311`` and ``net8312``. These nets carry the word that moves in, so the
flag formed from them loads at the same edge as the rest of the word. A flag
taken from the flops' own outputs would be one result late.

Each revision bit of ``INFO`` is one input of a NAND2 with the ``INFO``
decode (``net5409``). Its tie was split per load by the flow. Bit 9 is
``u_regs._1390_`` pin B, on the high tie ``u_regs._1390__291`` (net
``net291``). Bit 10 is ``u_regs._1391_`` pin B, on the low tie
``u_regs._1391__271`` (net ``net271``).

The spare groups (eco/spare_cells.csv) stand on a grid of about 21 um. Each
has two NAND2, two NOR2, two INV, an AOI22, a BUF, a scan flop, a low tie
whose net ``spare_NN_low`` holds every spare input, and a high tie with its
output open.

Plan
----

The plan below was read by a reviewer before the ECO script ran, and rows
23 to 31 of the design review are the findings. Each fix is in the text.
Figures marked "estimate" come from a scratch session that applied the change
to the 1.3 database and priced every wire from placement. The others come
from the 1.3 extraction.

The flag is an OR of five bits. Group 03's wiring distance to the five D nets
is 44 um in all, against 92 um for group 02, so group 03's two NOR2, two NAND2
and two INV make the OR. The latest of the five bits (bit 24, on ``net9266``,
781 ps at SS) goes through two gates only. The distances below are the
shortest from the cell to the wiring of the net that it joins.

.. list-table:: Flag logic and flop
   :header-rows: 1

   * - Cell
     - Function
     - Inputs
     - Output net
     - Distance to what it joins
   * - ``spare_03_nor2_0``
     - NOR of bits 28 and 26
     - ``net8312``, ``net8310``
     - ``eco14_count_26_28_clear``
     - 2.9 and 10.2 um
   * - ``spare_03_nor2_1``
     - NOR of bits 27 and 25
     - ``net8311``, ``net8309``
     - ``eco14_count_25_27_clear``
     - 8.7 and 5.5 um
   * - ``spare_03_nand2_0``
     - OR of bits 25 to 28
     - the two NOR outputs
     - ``eco14_count_25_28_set``
     - in the group
   * - ``spare_03_inv_0``
     - its inverse
     - ``eco14_count_25_28_set``
     - ``eco14_count_25_28_clear``
     - in the group
   * - ``spare_03_inv_1``
     - inverse of bit 24
     - ``net9266``
     - ``eco14_count_24_clear``
     - 16.2 um
   * - ``spare_03_nand2_1``
     - the flag, OR of bits 24 to 28
     - ``eco14_count_25_28_clear``, ``eco14_count_24_clear``
     - ``eco14_approximate``
     - 22 um to the flag flop
   * - ``spare_02_flop``
     - flag flop
     - D ``eco14_approximate``, CLK ``u_results._0074_``
     - ``eco14_approximate_n`` (QN)
     - 2.6 um to the clock net, 19 um to ``_7678_``

The flag flop is group 02's spare flop. Every clock gate of the result
collector takes the same enable, the ``move`` term, so any of the output
register's gated clocks loads the flop exactly when the output register
loads. The flop takes ``u_results._0074_`` (clock gate
``u_results.clockgate$_18``, 4.7 um away), which clocks bits 119 to 125 of
the output register. Its QN replaces ``_1235_`` at the input of ``_7678_``,
which keeps the interface rule: a flip-flop, one inverter and the port
buffer. The old bit-46 flop stays in place and in its scan chain, and nothing
reads it in functional mode.

The flag flop joins the link from ``result_tdata[119]`` to lane 3's
``u_distance.out_id[1]``, which passes 3.6 um from it. ``result_tdata[119]``
is on the same gated clock, so the two new scan hops need no delay cell.
The nearest link, between lane 4's ``result_word[154]`` and
``result_word[155]`` 0.3 um away, is on lane 4's leaf clock, which the
output register's clock follows by about 13 ps. That link would miss hold by
13.9 ps at FF, and three spare delay cells would leave only +6.8 ps
(estimate), so it is not used. The flop's SE joins ``result_tdata[119]``'s
scan enable net, and its chain becomes one flop longer.

.. list-table:: Revision ties
   :header-rows: 1

   * - Bit
     - Pin
     - From
     - To
     - Distance
   * - 9, 1 to 0
     - ``u_regs._1390_`` B
     - ``net291`` (``u_regs._1390__291``, high)
     - ``spare_10_low`` (``spare_10_tielo``)
     - 10 um
   * - 10, 0 to 1
     - ``u_regs._1391_`` B
     - ``net271`` (``u_regs._1391__271``, low)
     - ``eco14_revision_high``, new, from ``spare_10_tiehi``
     - 10 um

Group 10 stands nearest the register block. Its low net also holds the
group's unused spare inputs, so bit 9 no longer has a tie of its own. The old
ties ``u_regs._1390__291`` and ``u_regs._1391__271`` stay in place with their
outputs open, and their nets, left with a driver alone, are removed.

Each spare input that takes a signal is cut from its group's low net first.
The change list records every spare cell used, every cut, every net made or
removed, and the reason for each group of edits. The spare table of the
ECO'd layout marks each cell used with that reason.

Clock and skew
--------------

In the estimate at SS, ``u_results._0074_`` reaches the flag flop at
278.5 ps (latest), 0.1 ps after ``result_tdata[119]``. The new branch delays
that net's seven flops by 2.6 ps at SS and 1.4 ps at FF, and their FF hold
goes from +27.6 to +25.7 ps. The output register's gated clocks reach bit 28
at 249.3 ps and the old bit-46 flop at 276.0 ps, so the flag flop stands
within 30 ps of every bit of the output register. On the 1.3 extraction the
same clocks reach bits 24 to 27 at 255 ps and bits 44 to 47 at 271.7 ps.

Expected slack
--------------

All figures in this table are estimates. The scan hops are timed in the shift
mode, whose figures at SS are setup against a 5 ns period.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - To the flag flop's D, via bit 24
     - +83.1 ps
     - +263.1 ps
     - +352.7 ps
     - +149.0 ps
   * - via bit 25
     - +62.9 ps
     -
     - +330.2 ps
     -
   * - via bit 26
     - +62.7 ps
     -
     - +329.3 ps
     -
   * - via bit 27
     - +51.6 ps
     -
     - +328.3 ps
     -
   * - via bit 28
     - +81.2 ps
     -
     - +347.7 ps
     -
   * - Flag flop to ``result_tdata[46]`` (330 ps output budget)
     - +108.7 ps
     - +174.7 ps
     - +242.7 ps
     - +84.2 ps
   * - ``result_tdata[119]`` to the flag flop's scan input
     - +589.9 ps (func)
     - +69.5 ps
     - +655.6 ps (func)
     - +29.1 ps
   * - Flag flop to lane 3 ``out_id[1]``'s scan input
     -
     - +70.0 ps
     -
     - +32.1 ps
   * - ``INFO`` decode to ``ahb_hrdata[10]``
     - +685.9 ps
     - +172.0 ps
     - +925.8 ps
     - +88.8 ps

The estimate read the 1.3 D nets of bits 24 to 28 between 20.6 ps too
pessimistic and 8.8 ps too optimistic against extraction, so the flag path
should meet the +30 ps bound with about 20 ps to spare.

Routing
-------

Only the nets that the change touches are routed again: the five D nets,
the new flag nets, the two clock nets that the flop leaves and joins, the
scan nets at the flop, ``_1235_``, the revision pins' nets and the low nets of
groups 02, 03 and 10. While they are routed, every other signal net's wiring
stands as special wiring that the router cannot move. The script then gives
each net its wiring back, and fails if any of those nets' shapes changed, if
any cell was added, removed, resized or moved, or if the router's check
found a violation. The supply mesh on M8 and M9, the straps and the rails are
special wiring already and are not touched.

Sign-off
--------

The ECO'd layout has its own sign-off configuration
(``signoff/bachata_knn_eco14.toml``) with the same locked limits. It checks
the patched design file, whose RTL, benches and cases are the patched copy,
and the patched RTL's synthesis. Its ``[frozen]`` table starts from the 1.3
release DEF and keeps the base layers, ports, pins, pin order and outline,
with V7, M8, V8 and M9 held as layers, since no signal is routed above M7.
It records cells added, removed, resized and moved and nets rerouted. The
change list and the spare table are held equal to the build.

Equivalence
-----------

The patched RTL keeps the collector's 1.3 output register whole, and the
flag's register is ``u_results.approximate``, which the top level puts on
bit 46 of the result port. The ECO'd netlist calls that flop
``spare_02_flop``, so the checks pair it by its function. Nine flops of the
ECO'd netlist are left unread by the change, and nothing reads any of them in
functional mode: the old bit-46 flop of the output register and the eight
lanes' ``result_word[46]`` flops, whose D is tied low.

A first RTL patch drove ``result_tdata[46]`` of the collector from the flag
register. The sign-off ``rtl`` check then paired the flag register with the
old bit-46 flop through that name and failed on both, so the patch was
changed as above. A synthesis of the patched RTL drops the nine unread
registers, and the sign-off ``equiv`` check left them undecided against it.
The synthesis that the ECO'd netlist is compared with
(``make eco14-synth``) therefore holds the collector's border, and keeps
them. The ``equiv`` check of the ECO configuration then passed with 6 of 6
items, in 389 s, on the ECO build of the 1.3 database.

The project's own equivalence run (``make eco14-equiv``) proves the patched
RTL equal to that synthesis, with its hints. The same run could not relate
the ECO'd netlist to the patched RTL directly: with the hints of either
synthesis, and without hints, it ended with no answer, because the hints
describe a netlist that the ECO'd one no longer is.
