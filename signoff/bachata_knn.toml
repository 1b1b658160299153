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
