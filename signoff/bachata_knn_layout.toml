# Layout shared by both ratings of the block
# Each rating's configuration includes this file beside its own limits.

[vars]
build = "build"

[files]
synth = "$build/synth/bachata_knn.v"
def = "$build/final/bachata_knn.def"
gds = "$build/final/bachata_knn.gds"

# Outline and pins of release 1.3
# make base builds release 1.3 from its own commit before the sign-off run.
[frozen]
start = "$build/base/src/build/final/bachata_knn.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The layout is built again from the RTL in the release 1.3 floorplan, and the parent already holds the LEF and pin table of release 1.3, which release 1.4 kept, so the ports, the pin shapes, their order along each edge and the outline must stay as they are in release 1.3."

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

# Hand-off views
# make views writes them from the routed database before the sign-off run,
# and the committed copies must equal them.
[[rebuilt]]
committed = "views/bachata_knn.lef"
built = "$build/handoff/bachata_knn.lef"

[[rebuilt]]
committed = "views/bachata_knn_ss.lib"
built = "$build/handoff/bachata_knn_ss.lib"

[[rebuilt]]
committed = "views/bachata_knn_tt.lib"
built = "$build/handoff/bachata_knn_tt.lib"

[[rebuilt]]
committed = "views/bachata_knn_ff.lib"
built = "$build/handoff/bachata_knn_ff.lib"

# Spare table
# The flow writes it with the final database, and the copy in eco/ is the one
# that a later metal-only fix uses.
[[rebuilt]]
committed = "eco/spare_cells.csv"
built = "$build/final/spare_cells.csv"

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
reason = "the synchronized compute reset, released on clk, drives the synchronous resets and the root gates' test enable, and, ANDed with rst_n, the asynchronous clear of the three stream port flops"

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
# reaches. The three stream port flops clear asynchronously on its AND with
# rst_n, and the others use it as a synchronous reset. Its release comes from
# the second stage on clk.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion through the reset synchronizer's clear and, for the stream port flops, through their clear gate; release synchronized on clk, used as a synchronous reset and as the stream port flops' asynchronous clear"

# Feed points
# Generated by scripts/bump_sources.py from the routed DEF; do not edit.
# 9 x 6 bumps at 21.6 um, VDD and VSS alternating, 12 um pads, 3 points on each M9 strap under a pad.
[power]
sources.VDD = [
    ["M9", 6.75, 5.6], ["M9", 6.75, 10.8], ["M9", 6.75, 16], ["M9", 12.15, 5.6], ["M9", 12.15, 10.8], ["M9", 12.15, 16],
    ["M9", 6.75, 48.8], ["M9", 6.75, 54], ["M9", 6.75, 59.2], ["M9", 12.15, 48.8], ["M9", 12.15, 54], ["M9", 12.15, 59.2],
    ["M9", 6.75, 92], ["M9", 6.75, 97.2], ["M9", 6.75, 102.4], ["M9", 12.15, 92], ["M9", 12.15, 97.2], ["M9", 12.15, 102.4],
    ["M9", 28.35, 27.2], ["M9", 28.35, 32.4], ["M9", 28.35, 37.6], ["M9", 33.75, 27.2], ["M9", 33.75, 32.4], ["M9", 33.75, 37.6],
    ["M9", 28.35, 70.4], ["M9", 28.35, 75.6], ["M9", 28.35, 80.8], ["M9", 33.75, 70.4], ["M9", 33.75, 75.6], ["M9", 33.75, 80.8],
    ["M9", 28.35, 113.6], ["M9", 28.35, 118.8], ["M9", 28.35, 124], ["M9", 33.75, 113.6], ["M9", 33.75, 118.8], ["M9", 33.75, 124],
    ["M9", 49.95, 5.6], ["M9", 49.95, 10.8], ["M9", 49.95, 16], ["M9", 55.35, 5.6], ["M9", 55.35, 10.8], ["M9", 55.35, 16],
    ["M9", 49.95, 48.8], ["M9", 49.95, 54], ["M9", 49.95, 59.2], ["M9", 55.35, 48.8], ["M9", 55.35, 54], ["M9", 55.35, 59.2],
    ["M9", 49.95, 92], ["M9", 49.95, 97.2], ["M9", 49.95, 102.4], ["M9", 55.35, 92], ["M9", 55.35, 97.2], ["M9", 55.35, 102.4],
    ["M9", 71.55, 27.2], ["M9", 71.55, 32.4], ["M9", 71.55, 37.6], ["M9", 76.95, 27.2], ["M9", 76.95, 32.4], ["M9", 76.95, 37.6],
    ["M9", 71.55, 70.4], ["M9", 71.55, 75.6], ["M9", 71.55, 80.8], ["M9", 76.95, 70.4], ["M9", 76.95, 75.6], ["M9", 76.95, 80.8],
    ["M9", 71.55, 113.6], ["M9", 71.55, 118.8], ["M9", 71.55, 124], ["M9", 76.95, 113.6], ["M9", 76.95, 118.8], ["M9", 76.95, 124],
    ["M9", 93.15, 5.6], ["M9", 93.15, 10.8], ["M9", 93.15, 16], ["M9", 98.55, 5.6], ["M9", 98.55, 10.8], ["M9", 98.55, 16],
    ["M9", 93.15, 48.8], ["M9", 93.15, 54], ["M9", 93.15, 59.2], ["M9", 98.55, 48.8], ["M9", 98.55, 54], ["M9", 98.55, 59.2],
    ["M9", 93.15, 92], ["M9", 93.15, 97.2], ["M9", 93.15, 102.4], ["M9", 98.55, 92], ["M9", 98.55, 97.2], ["M9", 98.55, 102.4],
    ["M9", 114.75, 27.2], ["M9", 114.75, 32.4], ["M9", 114.75, 37.6], ["M9", 120.15, 27.2], ["M9", 120.15, 32.4], ["M9", 120.15, 37.6],
    ["M9", 114.75, 70.4], ["M9", 114.75, 75.6], ["M9", 114.75, 80.8], ["M9", 120.15, 70.4], ["M9", 120.15, 75.6], ["M9", 120.15, 80.8],
    ["M9", 114.75, 113.6], ["M9", 114.75, 118.8], ["M9", 114.75, 124], ["M9", 120.15, 113.6], ["M9", 120.15, 118.8], ["M9", 120.15, 124],
    ["M9", 136.35, 5.6], ["M9", 136.35, 10.8], ["M9", 136.35, 16], ["M9", 141.75, 5.6], ["M9", 141.75, 10.8], ["M9", 141.75, 16],
    ["M9", 136.35, 48.8], ["M9", 136.35, 54], ["M9", 136.35, 59.2], ["M9", 141.75, 48.8], ["M9", 141.75, 54], ["M9", 141.75, 59.2],
    ["M9", 136.35, 92], ["M9", 136.35, 97.2], ["M9", 136.35, 102.4], ["M9", 141.75, 92], ["M9", 141.75, 97.2], ["M9", 141.75, 102.4],
    ["M9", 157.95, 27.2], ["M9", 157.95, 32.4], ["M9", 157.95, 37.6], ["M9", 163.35, 27.2], ["M9", 163.35, 32.4], ["M9", 163.35, 37.6],
    ["M9", 157.95, 70.4], ["M9", 157.95, 75.6], ["M9", 157.95, 80.8], ["M9", 163.35, 70.4], ["M9", 163.35, 75.6], ["M9", 163.35, 80.8],
    ["M9", 157.95, 113.6], ["M9", 157.95, 118.8], ["M9", 157.95, 124], ["M9", 163.35, 113.6], ["M9", 163.35, 118.8], ["M9", 163.35, 124],
    ["M9", 179.55, 5.6], ["M9", 179.55, 10.8], ["M9", 179.55, 16], ["M9", 184.95, 5.6], ["M9", 184.95, 10.8], ["M9", 184.95, 16],
    ["M9", 179.55, 48.8], ["M9", 179.55, 54], ["M9", 179.55, 59.2], ["M9", 184.95, 48.8], ["M9", 184.95, 54], ["M9", 184.95, 59.2],
    ["M9", 179.55, 92], ["M9", 179.55, 97.2], ["M9", 179.55, 102.4], ["M9", 184.95, 92], ["M9", 184.95, 97.2], ["M9", 184.95, 102.4],
]
sources.VSS = [
    ["M9", 9.45, 27.2], ["M9", 9.45, 32.4], ["M9", 9.45, 37.6], ["M9", 14.85, 27.2], ["M9", 14.85, 32.4], ["M9", 14.85, 37.6],
    ["M9", 9.45, 70.4], ["M9", 9.45, 75.6], ["M9", 9.45, 80.8], ["M9", 14.85, 70.4], ["M9", 14.85, 75.6], ["M9", 14.85, 80.8],
    ["M9", 9.45, 113.6], ["M9", 9.45, 118.8], ["M9", 9.45, 124], ["M9", 14.85, 113.6], ["M9", 14.85, 118.8], ["M9", 14.85, 124],
    ["M9", 31.05, 5.6], ["M9", 31.05, 10.8], ["M9", 31.05, 16], ["M9", 36.45, 5.6], ["M9", 36.45, 10.8], ["M9", 36.45, 16],
    ["M9", 31.05, 48.8], ["M9", 31.05, 54], ["M9", 31.05, 59.2], ["M9", 36.45, 48.8], ["M9", 36.45, 54], ["M9", 36.45, 59.2],
    ["M9", 31.05, 92], ["M9", 31.05, 97.2], ["M9", 31.05, 102.4], ["M9", 36.45, 92], ["M9", 36.45, 97.2], ["M9", 36.45, 102.4],
    ["M9", 52.65, 27.2], ["M9", 52.65, 32.4], ["M9", 52.65, 37.6], ["M9", 58.05, 27.2], ["M9", 58.05, 32.4], ["M9", 58.05, 37.6],
    ["M9", 52.65, 70.4], ["M9", 52.65, 75.6], ["M9", 52.65, 80.8], ["M9", 58.05, 70.4], ["M9", 58.05, 75.6], ["M9", 58.05, 80.8],
    ["M9", 52.65, 113.6], ["M9", 52.65, 118.8], ["M9", 52.65, 124], ["M9", 58.05, 113.6], ["M9", 58.05, 118.8], ["M9", 58.05, 124],
    ["M9", 74.25, 5.6], ["M9", 74.25, 10.8], ["M9", 74.25, 16], ["M9", 79.65, 5.6], ["M9", 79.65, 10.8], ["M9", 79.65, 16],
    ["M9", 74.25, 48.8], ["M9", 74.25, 54], ["M9", 74.25, 59.2], ["M9", 79.65, 48.8], ["M9", 79.65, 54], ["M9", 79.65, 59.2],
    ["M9", 74.25, 92], ["M9", 74.25, 97.2], ["M9", 74.25, 102.4], ["M9", 79.65, 92], ["M9", 79.65, 97.2], ["M9", 79.65, 102.4],
    ["M9", 95.85, 27.2], ["M9", 95.85, 32.4], ["M9", 95.85, 37.6], ["M9", 101.25, 27.2], ["M9", 101.25, 32.4], ["M9", 101.25, 37.6],
    ["M9", 95.85, 70.4], ["M9", 95.85, 75.6], ["M9", 95.85, 80.8], ["M9", 101.25, 70.4], ["M9", 101.25, 75.6], ["M9", 101.25, 80.8],
    ["M9", 95.85, 113.6], ["M9", 95.85, 118.8], ["M9", 95.85, 124], ["M9", 101.25, 113.6], ["M9", 101.25, 118.8], ["M9", 101.25, 124],
    ["M9", 117.45, 5.6], ["M9", 117.45, 10.8], ["M9", 117.45, 16], ["M9", 122.85, 5.6], ["M9", 122.85, 10.8], ["M9", 122.85, 16],
    ["M9", 117.45, 48.8], ["M9", 117.45, 54], ["M9", 117.45, 59.2], ["M9", 122.85, 48.8], ["M9", 122.85, 54], ["M9", 122.85, 59.2],
    ["M9", 117.45, 92], ["M9", 117.45, 97.2], ["M9", 117.45, 102.4], ["M9", 122.85, 92], ["M9", 122.85, 97.2], ["M9", 122.85, 102.4],
    ["M9", 139.05, 27.2], ["M9", 139.05, 32.4], ["M9", 139.05, 37.6], ["M9", 144.45, 27.2], ["M9", 144.45, 32.4], ["M9", 144.45, 37.6],
    ["M9", 139.05, 70.4], ["M9", 139.05, 75.6], ["M9", 139.05, 80.8], ["M9", 144.45, 70.4], ["M9", 144.45, 75.6], ["M9", 144.45, 80.8],
    ["M9", 139.05, 113.6], ["M9", 139.05, 118.8], ["M9", 139.05, 124], ["M9", 144.45, 113.6], ["M9", 144.45, 118.8], ["M9", 144.45, 124],
    ["M9", 160.65, 5.6], ["M9", 160.65, 10.8], ["M9", 160.65, 16], ["M9", 166.05, 5.6], ["M9", 166.05, 10.8], ["M9", 166.05, 16],
    ["M9", 160.65, 48.8], ["M9", 160.65, 54], ["M9", 160.65, 59.2], ["M9", 166.05, 48.8], ["M9", 166.05, 54], ["M9", 166.05, 59.2],
    ["M9", 160.65, 92], ["M9", 160.65, 97.2], ["M9", 160.65, 102.4], ["M9", 166.05, 92], ["M9", 166.05, 97.2], ["M9", 166.05, 102.4],
    ["M9", 182.25, 27.2], ["M9", 182.25, 32.4], ["M9", 182.25, 37.6], ["M9", 187.65, 27.2], ["M9", 187.65, 32.4], ["M9", 187.65, 37.6],
    ["M9", 182.25, 70.4], ["M9", 182.25, 75.6], ["M9", 182.25, 80.8], ["M9", 187.65, 70.4], ["M9", 187.65, 75.6], ["M9", 187.65, 80.8],
    ["M9", 182.25, 113.6], ["M9", 182.25, 118.8], ["M9", 182.25, 124], ["M9", 187.65, 113.6], ["M9", 187.65, 118.8], ["M9", 187.65, 124],
]
