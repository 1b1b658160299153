Change request for revision 1.2
===============================

This is the reason for the one RTL change since the freeze. The host cannot
tell from a result which lane served the query, so it cannot attribute long
searches and elisions to lanes or gather load figures by lane. Nor can its
software tell a 1.1 block from a later one. Revision 1.2 therefore adds two
fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Result word bits 45:42
     - Index of the lane that served the query, 0 to ``LANES`` - 1. Bits 39:37
       and 47:46 stay zero
   * - ``INFO`` bits 15:8
     - Revision, major in 15:12 and minor in 11:8: 0x12. They read zero up to
       revision 1.1, so ``INFO`` now reads 0x1208

Each revision bit comes from a tie cell of its own, so that a later metal-only
change can set or clear it.

Order of the change
-------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - a2c189f
     - Specification (Result collector, RTL freeze) and interface document
       (Result word, AHB-Lite registers)
   * - c2f2a30
     - Reference model, with two model tests that were seen to fail on a
       model without the change
   * - d7e4733
     - Case files written again by ``make cases``: every expected result word
       carries the lane field, and the ``INFO`` read expects 0x1208
   * - 416bcbd
     - RTL: ``knn_lane`` writes its ``LANE`` parameter into bits 45:42 of
       every result that it loads, and ``knn_regs`` reads the revision from
       eight tie cells

The testbench files of 1.1 are unchanged. The main bench passed all its runs
on the new cases before the RTL was committed, and an added directed bench
(``tb/bachata_knn_lane_tb.sv``) checks the lane field of each lane with lanes
masked and enabled again, after either reset and under back-pressure, and
reads ``INFO``. Six faults planted in the new logic (``tests/faults/``) must
fail the sign-off run's fault check, and the verification document says which
run of each bench caught each of them.

The layout change that carries this RTL is made on the released 1.1 database
(run records, Release 1.2).
