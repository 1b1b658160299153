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

The bench patch, the RTL patch and the ECO script follow, in that order.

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

The flag is an OR of five bits. Group 03 stands 5 to 12 um from the five D
pins, and one group's two NOR2, two NAND2 and two INV make the OR. The
latest of the five bits (bit 24, on ``net9266``) goes through two gates
only.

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
     - ``eco14_elided_low_a``
     - 3 um to bit 28's flop
   * - ``spare_03_nor2_1``
     - NOR of bits 27 and 25
     - ``net8311``, ``net8309``
     - ``eco14_elided_low_b``
     - 12 um to bits 25 and 27
   * - ``spare_03_nand2_0``
     - OR of bits 25 to 28
     - the two NOR outputs
     - ``eco14_elided_upper``
     - in the group
   * - ``spare_03_inv_0``
     - its inverse
     - ``eco14_elided_upper``
     - ``eco14_elided_upper_n``
     - in the group
   * - ``spare_03_inv_1``
     - inverse of bit 24
     - ``net9266``
     - ``eco14_elided_bit24_n``
     - 12 um to bit 24's flop
   * - ``spare_03_nand2_1``
     - the flag, OR of bits 24 to 28
     - ``eco14_elided_upper_n``, ``eco14_elided_bit24_n``
     - ``eco14_approximate_d``
     - 22 um to the flag flop
   * - ``spare_02_flop``
     - flag flop
     - D ``eco14_approximate_d``, CLK ``u_results._0063_``
     - ``eco14_approximate_n`` (QN)
     - 15 um to the clock gate, 19 um to ``_7678_``

The flag flop is group 02's spare flop. Its clock moves from its spare leaf
to ``u_results._0063_``, the output register's gated clock of bits 44 to 47,
so it loads exactly when the output register does. Its QN replaces
``_1235_`` at the input of ``_7678_``, which keeps the interface rule: a
flip-flop, one inverter and the port buffer. The old bit-46 flop stays in
place and in its scan chain, and nothing reads it in functional mode.

The flag flop joins the scan chain that passes nearest it. That is the link
from lane 4's ``result_word[154]`` to ``result_word[155]`` (net ``_2367_``,
less than 1 um from the flop). ``_2367_`` moves from the scan input of
``result_word[155]`` to the flag flop's scan input, and the flag flop's QN
drives the scan input of ``result_word[155]``. The flop's SE joins the scan
enable net of ``result_word[155]``. The chain becomes one flop longer, and its
parity changes, which the scan shift check traces.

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

The old ties ``u_regs._1390__291`` and ``u_regs._1391__271`` stay in place
with their outputs open.

Each spare input that takes a signal is cut from its group's low net first.
The change list records every such cut, each net made or cut, and the reason.

Clock and skew
--------------

On the 1.3 extraction at SS, ``u_results._0063_`` reaches the bit-46 flop at
283.8 ps (latest). In a placement estimate of the change (below), it reaches
the flag flop at 285.6 ps, so the flag flop stands 1.8 ps after the old
bit-46 flop and within 1 ps of bits 44 to 47. The output register's other
gated clocks reach bit 28 at 249 ps and bits 24 to 27 at 255 ps, as in 1.3.

Expected slack
--------------

The change was applied to the 1.3 database in a scratch session, with the
new nets' parasitics estimated from placement and the rest of the block too.
These figures are estimates for the plan, not sign-off figures. Setup is in
the functional mode unless the path is a scan path.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - To the flag flop's D (worst via bit 25)
     - +60.5 ps
     - +253.8 ps
     - +333.4 ps
     - +143.7 ps
   * - Flag flop to ``result_tdata[46]`` (330 ps output budget)
     - +127.5 ps
     - +155.4 ps
     - +250.7 ps
     - +76.9 ps
   * - Lane 4 ``result_word[154]`` to the flag flop's scan input (shift)
     - 
     - -8.0 ps
     - 
     - -13.9 ps
   * - Flag flop to lane 4 ``result_word[155]``'s scan input (shift)
     - 
     - +59.5 ps
     - 
     - +24.0 ps
   * - ``INFO`` decode to ``ahb_hrdata[10]``
     - +685.9 ps
     - +172.0 ps
     - 
     - +88.8 ps

The scan link into the flag flop misses hold by up to 13.9 ps at FF, because
``u_results._0063_`` reaches the flag flop about 13 ps after lane 4's leaf
clock reaches ``result_word[154]``. The repair uses group 02's two inverters
and buffer as a delay chain between ``_2367_`` and the flag flop's scan
input, about 25 ps at FF, and more of group 02's gates if the extracted wires
need them. No other new path is within 60 ps of its limit in the estimate.

Routing
-------

Only the nets that the change touches are routed again: the five D nets,
the new flag nets, ``u_results._0063_``, the flop's old clock leaf,
``_1235_``, ``_2367_``, the scan enable net, the QN net, the revision pins'
nets and the low nets of groups 02, 03 and 10. The supply mesh on M8 and M9,
the straps and the rails do not change.

Equivalence
-----------

The patched RTL keeps every output register bit except 46 under its 1.3
name, and the flag's register is ``u_results.approximate``. The old bit-46
flop has no partner in the patched netlist and nothing reads it in
functional mode.
