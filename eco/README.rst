ECO files
=========

The layout is built by the whole flow from the RTL. Release 1.2 was instead a
functional change made as an ECO on the released 1.1 layout. Its change
list, change stage and spare table stay in its own commit (1b5078c), which
still builds it. ``make base`` builds it from there, because sign-off holds
the outline and the pins to it.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``spare_group.txt``
     - The cells of one spare group, one ``kind cell`` line each
   * - ``spare_cells.csv``
     - The spare cells of release 1.2, with their places and, for the
       flops, their clock nets
   * - ``release_1_2.sha256``
     - Hashes of the release 1.2 database, DEF and netlist, which
       ``make base`` must match
