Respin of the 1.2 RTL
=====================

Release 1.2 is made as a change on the released 1.1 layout, but its RTL must
still go through the whole flow as a respin would, and CI runs that flow on
every landing (``make LAYOUT=rtl eco groute``). This record gives the figures
of that flow once, from the build of commit 74d24d2 (RTL of 416bcbd) at
``THREADS`` = 4. The figures are the flow's own, on its own extraction, and
no sign-off run was made on this layout.

Synthesis gives 68,247 cells, against 68,295 for the 1.1 RTL, but the small
difference moves the placement enough to change the routing picture. The
overflow is back near release 1.0's, and the setup margin is much thinner
than the ECO layout keeps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Respin of 1.2 (74d24d2)
     - Release 1.1 flow (a520a25)
   * - Standard cells, routed
     - 77,418
     - 74,526
   * - Hold buffers
     - 1,913
     - 1,271
   * - Overflow, first global route (tracks, entries)
     - 442 on 393
     - 35 on 34
   * - Overflow when detailed routing starts
     - 389 on 354
     - 17 on 17
   * - Router violations at the end
     - 0
     - 0
   * - Setup slack, func at SS, flow's extraction (ps)
     - +1.5
     - +30.4
   * - Hold slack at FF, flow's extraction (ps)
     - +2.2
     - +3.2

The overflow figures come from ``make congestion`` on the clock tree's
database and from the route stage's own report, as for release 1.1. Most of
the added overflow is again in the lanes and at the channel's opening.

What this means for a later respin: the floorplan of release 1.1 does not
hold its routability for a netlist that differs even slightly, so a respin
would need the congestion work of release 1.1 repeated, and its setup margin
checked by a whole sign-off run. Neither was done here, because release 1.2
ships the ECO layout.
