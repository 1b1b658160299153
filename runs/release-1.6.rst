Release 1.6: standard-cell power recovery
=========================================

Release 1.6 keeps the function, the ratings, the outline, the pins and the
LEF of release 1.5 and lowers the standard-cell power of the block at both
ratings. This record begins with the breakdown of release 1.5, which was
measured before any change.

Where release 1.5's power goes
------------------------------

The figures come from the layout of release 1.5 (commit 6d50e27) at TT
(0.7 V, 25 C) with extracted wires. The runs are the project's own power
runs of each rating (workload, idle, and two lanes at a quarter rate) and
sign-off's workload run (``signoff``, from its instance table).
``make power-breakdown`` splits each run's instance power table
(``scripts/power.tcl``) by class and by unit (``scripts/power_breakdown.py``).
The registers' clock pins are the internal power that the registers draw
with their data, scan and output pins held still, and the rest of their
power is counted as data, scan and outputs. Sign-off's table has no such
split. Cells that timing repair, hold repair and the scan swap added take
the unit of the cells around them, and the clock tree's buffers are a unit
of their own. The SRAMs' power rests on typical-only models and does not
follow activity, so it is an estimate and is left out of the job.

.. include:: power-breakdown-1.5.rst

At 1.35 GHz, 25.5 of the workload's 43.2 mW go into the clock network:
11.0 mW into the registers' clock pins, 7.7 mW into the leaf buffers,
5.5 mW into the clock gates and 1.2 mW into the root and branch buffers.
The lanes' distance units take 17.8 mW, of which 5.6 mW are their
registers' clock pins and 2.8 mW their clock gates. At 1.5 GHz every
dynamic figure grows with the clock rate, by 11%. Leakage is 0.21 mW in
all runs, and the hold buffers draw 0.09 mW.

The netlist and the workload's activity show where switching is wasted.

- **Gates at the leaves.** Synthesis put one clock gate in front of every
  six or seven registers: 2,117 gates for 400 distinct enable nets, so a
  171-bit stage of the distance pipeline has 25 gates that all open
  together. A gate's clock pin switches in every cycle of its unit's clock,
  whether it opens or not. The 456 gates of the lanes' control registers
  open in 7% of the cycles, the 432 of the descent in 16% and the 288 of the
  top-four lists in 20%. The gates draw 5.5 mW, and they are most of the
  leaf buffers' loads.
- **A register that loads every cycle with the same value.** The scanner's
  copies of the next query's candidates (``bound_held``, ``bucket_held``,
  ``fill_held``, ``plane_held``, 94 bits in each lane) are clocked in every
  cycle of the lane's clock, and 0.6% of their bits change in a cycle.
  Their enable, the start of a query, is the same signal that selects
  between them and the descent's outputs, so synthesis folded the enable
  into that select and left the registers without a gate. Their clock pins
  draw 0.73 mW at 1.35 GHz, beside their share of the leaf buffers.
- **Smaller cases of the same kind.** The performance counters' 256 bits
  are clocked in every cycle of the counter gate (0.39 mW of clock pins);
  their upper bits have a carry enable that synthesis did not gate. The
  distance unit's first address stage (88 bits) has no enable on purpose,
  to keep the grant off its load (0.13 mW).
- **Not waste.** The distance pipeline's registers are clocked in 80% of the
  cycles, the workload's evaluation rate, and load only for granted points,
  so the squarers' operands already hold still between points. Hold buffers
  and leakage are too small to matter, so threshold-voltage swaps could
  save at most 0.2 mW at TT. Of the 503 leaf buffers, 174 drive fewer than
  five sinks.

In the idle run, 1.2 of the 2.4 mW go into the clock tree above the unit
gates, 0.6 mW into the register file and the snapshot crossing on ``hclk``
and 0.3 mW into the dispatcher, which stays clocked to take a query.
