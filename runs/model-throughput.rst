Model throughput before the lane RTL
====================================

The lane RTL was held back until the reference model showed the plan's
throughput. The model ran the full-load workload: eight lanes, a full tile of
2,048 random points under a balanced tree, random queries from the same
distribution always offered, the result stream always ready, bound 2 and
limit 15.

::

    lane_evals_per_cycle 0.8047 lanes 8     (first cut)
    lane_evals_per_cycle 0.8035 lanes 8     (committed cases, window from the
                                             first acceptance + 500 cycles to
                                             the last acceptance)

The figure is above the 0.65 that the lane RTL waited for and the 0.6 of the
specification's goal, so no prefetch was added. The peak query rate in the
window is 0.272 queries per cycle, which sets the two-lane run's offered rate
(one query every 14.7 cycles, a quarter of it). The testbench later measured
0.8035 on the RTL from the result words (``test=workload``).
