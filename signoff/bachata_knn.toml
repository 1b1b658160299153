include = "signoff/bachata_knn.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/bachata_knn.v"
def = "$build/final/bachata_knn.def"
gds = "$build/final/bachata_knn.gds"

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

# Structure
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the subordinate answers every transfer with OKAY, so HRESP is tied low"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are decoded on word addresses and hold at most eight bits, and only HTRANS[1] tells NONSEQ and SEQ from IDLE and BUSY"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2"]
modes = ["func"]
reason = "the synchronized compute reset, released on clk, drives the synchronous resets and the root gates' test enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_config_cdc.acknowledge", "u_snapshot_cdc.request", "u_snapshot_cdc.acknowledge", "u_dispatch.busy", "u_loader.load_error", "u_loader.tile_valid"]
reason = "four-phase handshake request and acknowledge, and the status bits, each a single flop's output into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.held"]
to = ["cfg_bound", "cfg_limit", "dispatch_mask", "mask_open"]
reason = "held configuration word, stable while the request is high, taken on clk only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_cdc.held"]
to = ["u_regs.snapshot"]
reason = "held counter snapshot, stable while the acknowledge is high, taken on hclk only when the synchronized acknowledge rises"

# The synchronizer's flops clear asynchronously, so the timing graph carries
# the assertion of rst_n through them to every flop that the synchronized reset
# reaches. Those flops use it as a synchronous reset, and its release comes
# from the second stage on clk.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion through the reset synchronizer's clear; release synchronized on clk, used as a synchronous reset"
