# Rating at 1.5 GHz
# The same layout as the 1.35 GHz rating, timed with clk at 666.7 ps. Its bench
# runs take the cases that the model writes at 667 ps.
include = ["signoff/bachata_knn_1500.limits.toml", "signoff/bachata_knn_layout.toml"]
design = "design_1500.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_1500.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power checks
# A second bench runs the main bench's runs with probes on the clock gates,
# banks, arbiter and lanes, which the main bench may not reach into. It checks
# that gated clocks stop when their unit is idle, that a bank is enabled only
# for a grant or a load, and that the squarers' operands hold still.
[[extra_bench]]
top = "bachata_knn_power_tb"
files = ["tb/bachata_knn_tb.sv", "tb/bachata_knn_power_tb.sv"]
inc = ["tb"]
plusargs = ["+test=workload_1500", "+test=idle_1500", "+test=twolane_1500", "+test=elision_1500", "+test=empty_1500", "+test=config_1500", "+test=backpressure_1500", "+test=loaderr_1500", "+test=fourthbest_1500", "+test=resets_1500", "+test=resetsweep_1500", "+test=regs_1500"]

# A third bench checks the serving lane in every result word, with lanes masked,
# reset and held back, and the INFO word with its revision, all at the ports.
[[extra_bench]]
top = "bachata_knn_lane_tb"
files = ["tb/bachata_knn_lane_tb.sv"]
plusargs = ["+test=info", "+test=single_lane", "+test=reenable", "+test=backpressure", "+test=compute_reset", "+test=fabric_reset", "+test=both_resets"]

# Directed run of the approximate flag
# The main bench already has the twelve runs that a bench may have, so this
# case runs as a bench of its own with the same top.
[[extra_bench]]
top = "bachata_knn_tb"
files = ["tb/bachata_knn_tb.sv"]
inc = ["tb"]
plusargs = ["+test=approximate_1500"]

# Idle gate rules of the grade
# The power bench turns its gate rules on only in the runs named idle and
# twolane. A fourth bench runs it with the rules forced on in the grade's
# cases of those two runs.
[[extra_bench]]
top = "bachata_knn_idle_tb"
files = ["tb/bachata_knn_tb.sv", "tb/bachata_knn_power_tb.sv", "tb/bachata_knn_idle_tb.sv"]
plusargs = ["+test=idle_1500", "+test=twolane_1500"]

# Held clock gate of the scanner
# The candidate copies of each lane load behind a gate of their own, which no
# port shows. This bench probes the eight gates and fails an edge that the
# gate's enable did not allow, a missed one, and a lane with results whose
# held clock never ran.
[[extra_bench]]
top = "bachata_knn_held_tb"
files = ["tb/bachata_knn_tb.sv", "tb/bachata_knn_held_tb.sv"]
inc = ["tb"]
plusargs = ["+test=workload_1500", "+test=twolane_1500"]

# Outline, margins and bounds of the grade
# The outline and the cell area are release 1.0's. Setup at SS keeps 20 ps in
# func at 666.7 ps and release 1.0's 30 ps in shift. The standard-cell power
# of the sign-off workload must stay 10% below release 1.5's 43.81 mW.
[[goal]]
figure = "die_width_um"
min = 194.39
max = 194.41

[[goal]]
figure = "die_height_um"
min = 129.59
max = 129.61

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cell_area_um2"
max = 11797.8

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 39.4

# Faults in the lane field and the revision
[[fault]]
patch = "tests/faults/lane_six_index_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_field_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_field_moved.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_order_reversed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_bit_flipped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_wrong_bits.patch"
fails = "bench"

# Faults in the approximate flag and the revision 1.4 bits
# Each names the main bench's run that must catch it. Only test=elision has
# words with exactly 16 elided reads, which the four-bit fault marks exact.
[[fault]]
patch = "tests/faults/approximate_four_bits.patch"
fails = "bench:run/test=elision_1500"

[[fault]]
patch = "tests/faults/approximate_inverted.patch"
fails = "bench:run/test=workload_1500"

[[fault]]
patch = "tests/faults/approximate_on_bit47.patch"
fails = "bench:run/test=elision_1500"

[[fault]]
patch = "tests/faults/approximate_one_late.patch"
fails = "bench:run/test=elision_1500"

[[fault]]
patch = "tests/faults/revision_bit9_high.patch"
fails = "bench:run/test=regs_1500"

[[fault]]
patch = "tests/faults/revision_bit10_low.patch"
fails = "bench:run/test=regs_1500"

# Fault in the collector's gate enable
# It changes power alone, so only the gate rules see it, and test=idle_1500
# has no query. The bench check runs the main bench alone, so the fourth
# bench's make target judges it.
[[fault]]
patch = "tests/faults/collector_gate_one_late.patch"
command = "make idle-bench SIGNOFF_CONFIG=bachata_knn_1500"
says = "collector clock runs while the unit is idle"

# Faults in the held clock gate of the scanner
# Both change power alone, so the results never show them. The bench check
# runs the main bench alone, so the held gate bench's make target judges them.
[[fault]]
patch = "tests/faults/held_gate_removed.patch"
command = "make held-bench SIGNOFF_CONFIG=bachata_knn_1500"
says = "held clock gate found in lanes 00000000"

[[fault]]
patch = "tests/faults/held_gate_one_late.patch"
command = "make held-bench SIGNOFF_CONFIG=bachata_knn_1500"
says = "held clock has an edge with just_started and scan_en low"
