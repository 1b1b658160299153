# Bachata-KNN

Bachata-KNN is the approximate k-nearest-neighbour search engine of a robotics
point-cloud accelerator. For each query it returns the four nearest points of
a tile of up to 2,048 points, with their exact squared distances. Eight query
lanes share eight point banks and four node banks through one round-robin
arbiter. The block is an ASAP7 hard macro signed off at 1.35 GHz, with a
second rating at 1.5 GHz on the same layout that is not signed off in this
release, an AHB-Lite register interface on a 450 MHz fabric clock, and the
accelerator places four copies of it.

![Routed layout](doc/layout.png)

The picture shows the routed block (194.4 x 129.6 um) with its clock nets,
and with signal and supply wiring hidden: the eight point banks in one row
along the north edge, in four mirrored pairs around their pin channels, the
node banks in two facing stacks in the lower middle, and the lanes, the
crossbars and the loader in the rows below the banks. `make picture` draws
it from the routed DEF of the layout that this commit's flow builds.

## Releases

Release 1.7, commit 968aef1, is the part. It keeps the revision 1.4 function
(`result_tdata[46]` is the approximate flag, `INFO` reads 0x1408) with two
mends at the ports: `query_tready`, `load_tready` and `result_tvalid` fall
within 400 ps of `rst_n`'s assertion, so no transfer is taken at the first
`clk` edge in reset, and a `STATUS` read right after a configuration or
`SNAPSHOT` write shows its pending flag. The SRAMs' typical-only views are
timed with the kit's corner spread (1.46 late at SS, 0.72 early at FF) in
place of a 10% derate, and `make sources` writes the feed points into the
file that holds them. One new layout, built by the whole flow from the RTL
in the release 1.3 floorplan, keeps the outline, pins, pin order and LEF of
releases 1.3 to 1.6 byte for byte ([runs/release-1.7.rst](runs/release-1.7.rst)).
`signoff/bachata_knn.toml` signs it off at 1.35 GHz, the rating that the
parent uses now. `signoff/bachata_knn_1500.toml` gives SIGNOFF OPEN at
1.5 GHz: setup at SS is +19.1 ps against the rating's own goal of 20 ps, and
the node bank read keeps +23.3 ps of the 30 ps that the specification asks,
so the block is not signed off at 1.5 GHz in this release. Later commits add
the records and documents that describe it and change no input of the flow.

Release 1.6 builds from 69f6d0d, release 1.5 from 6d50e27, release 1.4 from
c980aac (a metal-only ECO on the 1.3 layout), release 1.3 from b020f53,
release 1.2 from 1b5078c, release 1.1 from a520a25 and release 1.0 from
73f4295, each with its own flow. The 1.35 GHz layout of mainline before
release 1.5 builds from ffd6fdb ([runs/signoff-7.rst](runs/signoff-7.rst)).
`make equiv-rtl` proves the RTL of release 1.6 equal to the revision 1.4 RTL
of d87c579 and runs at 69f6d0d: the RTL of release 1.7 differs on purpose.

The figures below come from the whole sign-off run of each rating on the
layout of commit 968aef1 (`release-1.7` in [runs/README.rst](runs/README.rst)):
SIGNOFF PASS at 1.35 GHz, with the project's own checks and the release run,
and at 1.5 GHz 30 of 31 checks passed with the one goal missed and the own
checks passed. Every figure that touches the SRAMs rests on their
typical-only views and is an estimate, as the table marks.

| Target (specification) | 1.5 GHz | 1.35 GHz | Run |
|---|---|---|---|
| Compute clock at SS, hold at FF, 22 ps and 8 ps uncertainty, 5% OCV, SRAMs at the kit's corner spread | setup +19.1 ps, goal 20 ps missed (pending), hold +2.0 ps, both modes; worst path the result collector's gate enable from `result_tready`; estimate where a path touches the SRAMs | setup +93.1 ps (goal 30 ps), hold +2.0 ps; estimate where a path touches the SRAMs | release-1.7 |
| Node bank read, margin 30 ps at 1.5 GHz | +23.3 ps, margin missed, estimate (own survey on sign-off's parasitics) | +97.3 ps, estimate | release-1.7 |
| No stream transfer in reset: outputs low within 400 ps of `rst_n` at SS | 307.7, 363.9 and 334.7 ps (`query_tready`, `load_tready`, `result_tvalid`; own check on the flow's extraction) | the same layout | release-1.7 |
| Fabric clock 450 MHz, scan shift 200 MHz | met (shift setup 3.48 ns) | met | release-1.7 |
| At least 0.6 point evaluations per lane per cycle | 0.803 (workload_1500 run) | 0.803 (workload run) | release-1.7 |
| About 80,000 placed cells, `LANES` 4 to 10 | 76,125 standard cells at `LANES` = 8, 877 of them hold buffers and 396 spare cells, none used; 68,189 synthesized (bound 120,000) | the same layout | release-1.7 |
| SLVT at most 35% of cells | 20.6% | the same layout | release-1.7 |
| Outline 3:2 at 63% starting utilization, die area at most 25,200 um2 | 194.4 x 129.6 um (25,194 um2), outline, pins, pin order and LEF of releases 1.3 to 1.6; cell area 11,126 um2 (goal 11,798) | the same layout | release-1.7 (goals and frozen checks) |
| Pins by edge, signal on M1 to M7, M8 and M9 for power | held by the floorplan check and the routing check (frozen check) | the same layout | release-1.7 |
| Static IR drop at most 3% per rail, banks at 3.34 and 1.12 mW (1.5 GHz), 3.0 and 1.0 mW (1.35 GHz) | VDD 1.52%, VSS 1.58%, estimate | VDD 1.37%, VSS 1.42%, estimate | release-1.7 |
| Standard-cell power of the sign-off workload, 10% below release 1.5 | 38.6 mW (bound 39.4 mW; release 1.5 43.8 mW) | 34.7 mW (bound 35.5 mW; release 1.5 39.5 mW) | release-1.7 |
| Own power runs: workload 10% below release 1.5, idle and two lanes no higher (estimates) | 42.0 mW (aim 43.15), 1.9 mW (2.56), 12.6 mW (15.38) | 37.9 mW (aim 38.88), 1.7 mW (2.36), 11.4 mW (13.90) | release-1.7 |
| Idle standard-cell power at most 15% of full load | 4.5% | 4.6% | release-1.7 |
| Two lanes at a quarter rate at most 40% of full load | 30.1% | 30.1% | release-1.7 |
| At least 90% of flops behind clock gates | 99.2% of `clk` flops, 91.8% of `hclk` flops | the same layout | release-1.7 |
| DRC and LVS | 0 violations, LVS clean | the same layout | release-1.7 |
| Overflow no worse than release 1.5's 106 tracks at the first global route and 20 when detailed routing starts | 106 and 29 tracks, the second missed; 0 router violations | the same layout | release-1.7 |
| Equivalence | the final netlist proved equal to the RTL (`make equiv`, and sign-off's equivalence check) | the same | release-1.7 |
| Line and branch coverage at least 90% | 100% and 99.4% on the grade's cases | 100% and 99.4% | release-1.7 |
| Mutants and faults | 29 of 30 caught, 20 of 20 control, 15 of 15 faults | 29 of 30, 20 of 20, 14 of 14 faults | release-1.7 |

Power at TT for the sign-off workload is 120.8 mW at 1.5 GHz and 108.8 mW at
1.35 GHz, of which the SRAMs are estimated at 82.2 and 74.1 mW.

The RTL is frozen at commit d4ca3f3. Since then an RTL change needs a reason
from a report, a review finding or a failing test, recorded in `runs/`. The
changes for revisions 1.2 and 1.4 are recorded in
[runs/change-1.2.rst](runs/change-1.2.rst) and
[runs/change-1.4.rst](runs/change-1.4.rst). Release 1.5 changed no RTL.
Release 1.6 gave the scanner's candidate copies a clock gate of their own,
for a finding of its power breakdown, with the same registers and next
states ([runs/release-1.6.rst](runs/release-1.6.rst)). Release 1.7 clears
the three stream port flops asynchronously on `rst_n` ANDed with the
synchronized reset and passes a landing write's pending flag into `STATUS`,
for the failing runs of the locked testbenches and a timing figure of its
own ([runs/release-1.7.rst](runs/release-1.7.rst)).

## Open items

- **1.5 GHz rating.** Setup at SS is +19.1 ps against the rating's own goal
  of 20 ps, on the result collector's clock gate enable from
  `result_tready`, whose gate needs 81 ps of setup at SS. The row stands in
  `signoff/pending`, and the rating's sign-off is SIGNOFF OPEN.
- **SRAM access times.** The SRAMs have typical-only Liberty, scaled by the
  spread of the kit's LVT cells (specification, SRAM corners), so their
  access time, their power and the IR drop are estimates. At 1.5 GHz the
  node bank read keeps +23.3 ps, under the specification's 30 ps, and by its
  rule (Speed grade at 1.5 GHz) it fails above a Liberty access of 234.0 ps
  under the derate, or a real SS access of 325.3 ps. At 1.35 GHz it fails
  above 284.6 ps, or 395.8 ps at SS. The kit's SRAM-flavour cells spread
  1.522 at SS, which would leave the read at 1.5 GHz 6.8 ps short. No metal
  fill was inserted.
- **Overflow.** The route stage's global route overflows by 29 tracks when
  detailed routing starts, over the bound of 20; the first global route's
  106 tracks meet the bound of 106. Detailed routing ends with 0 violations.
- **Reset assertion.** The stream outputs' fall after `rst_n` is the
  project's own figure (`make reset-assertion`) on the flow's extraction,
  since sign-off's timing has no path through a clear pin. No bench can show
  it, since they simulate without delays.
- **Hold.** Hold at FF is +2.0 ps at both ratings on sign-off's extraction.
- **The scanner's open-query count** is not prepared for the take, as the
  plan of release 1.5 asked, because every routed build with it ended 21 to
  25 ps worse ([runs/release-1.5.rst](runs/release-1.5.rst)).
- **Gate benches.** The idle gate testbench (`tb/bachata_knn_idle_tb.sv`)
  applies the power testbench's idle rules to `idle_1500` and `twolane_1500`,
  and the held gate testbench (`tb/bachata_knn_held_tb.sv`) checks the
  scanners' gates at both ratings. Both are extra benches, which a release
  run does not count, and the faults that they catch are judged by their
  make targets.
- **Mutants.** Two survivors stay pending in `signoff/pending`, each with its
  reason: `raw_level == 3'd7` stuck at 1 in `rtl/knn_descent.sv` (line 188),
  which survives the default draw, and the lost reset of `level1_pending` in
  the draw of seed 2.
- **Scan.** The three stream port flops and the reset synchronizer's two
  flops have an asynchronous clear and no scan twin, so they are not in the
  chains.
- **At a parent.** The Liberty views have not been read at a parent, the
  physical netlist has not been LVS'd at one, and the parent's IR drop with
  four copies at 1.5 GHz was not computed. The clock arrivals, the port
  timing and the reset's effect on the stream ports differ from release
  1.6's ([doc/integration.rst](doc/integration.rst)).
- **Equivalence run of release 1.2.** One run failed on inputs equal to
  those of passing runs, and its cause is not found (below).

## Sign-off runs one at a time

Sign-off runs on one build take a lock (`make signoff`, `make release-run`)
and run one after the other. In the release of 1.2, a release run made
beside the whole run on the same build failed its equivalence check, with
14,192 registers reported different, and every other run on that build
passed. A repeat of that arrangement, with the hashes of every input of the
check taken every 15 seconds, showed no input changing, and both runs
passed. The failing run had read byte-identical inputs but paired registers
differently inside the check, and its cause is not found
([runs/equiv-1.2.rst](runs/equiv-1.2.rst)). The two ratings of releases 1.5
to 1.7 ran side by side, each on a build of its own in a checkout of its
own.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command and the landing checks: case files against the model, the model's tests, the benches, coverage and mutants through sign-off, the 1.5 GHz bench, the gate benches of both ratings, the whole flow from the RTL through detailed routing, the early sign-off run on the placed design, the floorplan, scan and flow checks, and equivalence of the routed netlist |
| `make cases` | Writes the bench cases from the reference model |
| `make base` | Builds release 1.3 from commit b020f53 with that commit's own flow and checks its database, DEF and netlist against the release hashes in `eco/release_1_3.sha256`. Sign-off holds the outline and the pins to its DEF |
| `make synth`, `floorplan`, `place`, `groute`, `cts`, `route` | Flow stages from the RTL, each redone only when the content of its inputs changes |
| `make eco`, `gds` | Repair timing on the extracted wires of the route stage's database and route the changed nets again, write the spare table, then stream the layout |
| `make views` | Writes the abstract LEF and the Liberty at SS, TT and FF, each corner in a session of its own, which sign-off compares with the copies in `views/` |
| `make signoff` | Builds release 1.3 (`make base`), the layout to GDS and its views, synthesizes the RTL for the equivalence checks, and runs the whole sign-off of one rating and then the project's own checks on that rating's cases: `signoff/bachata_knn.toml` at 1.35 GHz by default, `SIGNOFF_CONFIG=bachata_knn_1500` for 1.5 GHz |
| `make release-run` | After `make signoff`, the release run of the same rating (`SIGNOFF_CONFIG`) on the same build. Sign-off runs on one build take a lock and run one at a time |
| `make idle-bench` | The idle and two-lane runs of the rating (`SIGNOFF_CONFIG`) on the RTL, with the power testbench's gate rules on |
| `make held-bench` | The workload and two-lane runs of the rating (`SIGNOFF_CONFIG`) on the RTL, with probes on the scanners' held clock gates |
| `make own-checks` | Scan shift through every chain, the four-state reset check, the assertion of `rst_n` at the three stream outputs (`make reset-assertion`), the three power runs of the rating and their ratios, and the gating and SLVT shares |
| `make handoff` | After `make signoff`, writes the hand-off into `build/handoff/`: GDS, LEF, Liberty, netlists with and without fill and taps, SPEF, the functional constraints of both ratings and the shift mode's, the three power reports of each rating (after `make signoff` of both on this build), and the pin, clock and power tables of the integration notes |
| `make power-breakdown` | After the own checks of both ratings, splits each power run's standard-cell power, and that of sign-off's workload where a whole run left its table, by class and by unit |
| `make congestion` | Maps the route stage's first global route, with the overflowing edges and their nets by kind |
| `make equiv` | Proves the routed netlist equal to the RTL, with scan held off |
| `make equiv-rtl` | Proves the RTL equal to the revision 1.4 RTL of d87c579, every register paired by name; it holds at 69f6d0d (release 1.6), and the RTL of release 1.7 differs on purpose |
| `make sources` | Writes the IR drop check's feed points from the routed DEF into `signoff/bachata_knn_layout.toml` |
| `make paths`, `paths-trial`, `paths-final` | Times the clock tree stage's database before and after its timing repair, or the routed database on its extracted wires (`paths-final`), classes the near-failing paths and draws them on the placement; `paths-trial` repairs the tree stage's database again with a setup margin. The flow reads `FUNC_SDC`, the 1.5 GHz constraints by default ([runs/speed-1.5-survey.rst](runs/speed-1.5-survey.rst)) |
| `make margin-rtl11`, `margin-adjust30` | Margin builds on the same floorplan and flow, each in its own folder under `build/`: the release 1.1 RTL (from commit a520a25) through the whole flow to the routed database, and the current RTL with a global-route layer adjustment of 0.30 through the route stage's global route and its repair, without detailed routing (`make route-global`) |
| `make picture` | Draws `doc/layout.png` from the routed DEF |

`build/` is a scratch folder and is never committed. The flow runs with a
fixed thread count (`THREADS`, default 8) so that runs repeat exactly.

The project needs the machine's `signoff` command, which is the sign-off of
record, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, cycle by cycle
- [doc/interface.rst](doc/interface.rst): ports, registers, tile and result formats
- [doc/verification.rst](doc/verification.rst): the model, the cases and the bench runs
- [doc/integration.rst](doc/integration.rst): what the parent level provides
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers them
- [runs/README.rst](runs/README.rst): the runs and what each decided
