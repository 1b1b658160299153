ECO files
=========

The layout is built by the whole flow from the RTL, and the flow places spare
cells for later metal-only fixes. Two releases were made as changes to a
released layout instead, and their scripts, change lists and patches stay
in their own commits: release 1.2, a functional ECO on the 1.1 layout, in
1b5078c, and release 1.4, a metal-only ECO on the 1.3 layout with the spare
cells, in c980aac. ``make base`` builds release 1.3 from b020f53, because
sign-off holds the outline and the pins to it.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``spare_group.txt``
     - The cells of one spare group, one ``kind cell`` line each
   * - ``spare_cells.csv``
     - Every spare cell of the final layout with its group, place and, for
       the flop, its clock net (generated)
   * - ``release_1_3.sha256``
     - Hashes of the release 1.3 database, DEF and netlist, which
       ``make base`` must match

Sign-off holds ``spare_cells.csv`` equal to the table that the flow writes,
so it is committed again whenever the layout changes.

Spare cells
-----------

The place stage adds 36 groups of eleven cells, about 0.5% of the placed
cells: a low and a high tie, two NAND2, two NOR2, two inverters, an AOI22, a
buffer and a scan flop. ``flow/spares.tcl`` runs after the timing-driven
global placement and before legalization. It finds the free stretches of the
standard-cell rows, clear of the macros, their halos and every placement
blockage, and picks the grid with the fewest points beyond 36 on those
stretches. Where there are more, the point nearest to another is dropped
until 36 are left. Each group is set down along one row at its grid point,
and the detailed placer then makes room for it. A group that lands in a
fence joins that fence.

Each group's inputs are on its own low tie (net ``spare_NN_low``) and its
outputs are open. The gates, the ties and the low net are marked dont_touch,
so no repair resizes, buffers or removes them. The flop is left free,
because the clock tree builder stops on a flop that it may not touch. It is
clocked from the output of the clock gate nearest to it, gets a leaf of the
tree like the flops around it and stays timed. Its D, SI and SE inputs sit
on the low net, so it has no timed path that repair could reach. The scan
chains are stitched after the first global placement, before the spares
exist, so no spare flop is in a chain, and the scan shift check counts the
spare flops apart from the chains. At the end of the flow, ``flow/eco.tcl``
checks that every group still holds its cells with their inputs on the low
net and writes the table.

Using a spare cell
------------------

A metal-only fix is made on a copy of the released database. It takes a
spare from ``spare_cells.csv`` near the logic that it mends, cuts the
spare's inputs from its group's ``spare_NN_low`` net, and connects them and
its output to the nets that the fix needs. A fix that needs a one uses the
group's high tie (``spare_NN_tiehi``), which drives nothing. A spare flop
keeps its gated leaf clock, so its clock needs no new wire. The placement
stays as it is, every touched net loses its wires and is routed again, and
the timing ECO then repairs what the fix left short. Sign-off of such a fix
holds the base layers to the released DEF with ``[frozen]``.

Release 1.4 was made this way on the release 1.3 database. It took the
flag logic from spare group 03, the flag flop from group 02 and the revision
ties from group 10, and routed only the nets that it touched while every
other signal net was held as special wiring. Its script and records are in
c980aac, and the run records hold its plan and trials.
