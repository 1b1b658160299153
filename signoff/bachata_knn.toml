include = "signoff/bachata_knn.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bachata_knn.v"
def = "build/final/bachata_knn.def"
gds = "build/final/bachata_knn.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM behavioural models
# The kit's point-bank model ORs each write into the old word and the node
# bank ships only a stub, so both are replaced by the project's own models.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan, and functional mode holds scan_en and test_mode low"

# Port assumptions beyond the locked budgets
# Every port is driven by a BUFx4 of the main Vt and sees 4 fF (Integration
# notes, Port timing). hresetn is a synchronous input on hclk with the AHB-Lite
# budget. Scan ports and the functional ports in shift mode get 1 ns, a fifth
# of the 5 ns shift period, for the tester's own delays. In functional mode the
# scan ports carry no data, and 150 ps is kept on them so that they stay timed.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
