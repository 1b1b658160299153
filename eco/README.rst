Change lists
============

Release 1.2 is the released 1.1 layout with a functional change and spare
cells. Nothing here is run by hand: ``make signoff`` (or ``make change``)
rebuilds release 1.1 from commit a520a25 in ``build/base/``, checks it
against the release hashes, applies the change list and routes the touched
nets again, and the timing ECO then repairs what the change left short.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``release_1_2.tcl``
     - The change list, with the reason for each edit: twelve lane ties
       changed from low to high, and the revision logic of ``INFO``
   * - ``spares.tcl``, ``spare_group.txt``
     - The spare groups and the cells of one group
   * - ``base.sha256``
     - Hashes of the release 1.1 database, DEF and netlist, which the
       rebuilt base must match
   * - ``release_1_2_changes.txt``
     - Every cell added or removed and every pin connected or cut, with the
       database's names, as ``flow/change.tcl`` made them (generated)
   * - ``spare_cells.csv``
     - Every spare cell with its place and, for the flops, its clock net
       (generated)

Sign-off holds the two generated files equal to the ones that the build
writes.

The procedures that the change list calls (``add_cell``, ``remove_cell``,
``new_net``, ``connect``, ``cut``) are defined in ``flow/change.tcl``. Each
new cell starts on the site of the cell that the list names and is then
moved to the nearest free site, with every released cell locked. Spare cells
go on free sites that ``scripts/spare_sites.py`` picks near each grid point,
where the fewest M2 wires pass over them.

Using a spare cell
------------------

A metal-only fix takes a spare from ``spare_cells.csv`` near the logic that
it mends, cuts the spare's inputs from its group's ``_low`` net and connects
them and its output to the nets that the fix needs. A fix that needs a one
uses the group's high tie (``spare_NN_tiehi``), which drives nothing. Each
revision bit in ``INFO`` comes from a tie of its own
(``u_regs.g_revision[b]``), so the revision can be changed by moving that
bit's net to the nearest tie of the other value. A spare flop is already on
a gated leaf clock and keeps that clock when it is used.
