include = "signoff/bachata_knn.limits.toml"
name = "bachata_knn-eco14"
design = "$build/patched/design.json"

[vars]
build = "build"

# SRAM behavioural models and scan inputs, as for release 1.3
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan, and functional mode holds scan_en and test_mode low"

# Patched testbenches
# make patched writes the revision 1.4 benches into build/patched, and they
# read their cases from build/patched/tests/cases whatever build is set to, so
# their files are named there directly.

# The power checks around the patched main bench, with its twelve runs
[[extra_bench]]
top = "bachata_knn_power_tb"
files = ["build/patched/tb/bachata_knn_tb.sv", "build/patched/tb/bachata_knn_power_tb.sv"]
inc = ["build/patched/tb"]
plusargs = ["+test=workload", "+test=idle", "+test=twolane", "+test=elision", "+test=empty", "+test=config", "+test=backpressure", "+test=loaderr", "+test=fourthbest", "+test=resets", "+test=resetsweep", "+test=regs"]

# Lane field, approximate flag and INFO at the ports, without the model
[[extra_bench]]
top = "bachata_knn_lane_tb"
files = ["build/patched/tb/bachata_knn_lane_tb.sv"]
plusargs = ["+test=info", "+test=single_lane", "+test=reenable", "+test=backpressure", "+test=compute_reset", "+test=fabric_reset", "+test=both_resets"]

# Directed run of the approximate flag
# The main bench already has the twelve runs that a bench may have, so this
# case runs as a bench of its own with the same top.
[[extra_bench]]
top = "bachata_knn_tb"
files = ["build/patched/tb/bachata_knn_tb.sv"]
inc = ["build/patched/tb"]
plusargs = ["+test=approximate"]

# Faults in the revision 1.4 logic
# Each patch changes the patched copy's RTL, so its paths begin with
# build/patched. Sign-off counts only the main bench for a fault, and each
# names the run that must catch it.
# Only test=elision has words with exactly 16 elided reads, which this fault
# marks exact.
[[fault]]
patch = "tests/faults/eco14_flag_four_bits.patch"
fails = "bench:run/test=elision"

[[fault]]
patch = "tests/faults/eco14_flag_inverted.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/eco14_flag_on_bit47.patch"
fails = "bench:run/test=elision"

[[fault]]
patch = "tests/faults/eco14_flag_one_late.patch"
fails = "bench:run/test=elision"

[[fault]]
patch = "tests/faults/eco14_revision_bit9.patch"
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/eco14_revision_bit10.patch"
fails = "bench:run/test=regs"
