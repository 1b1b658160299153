# Bachata-KNN

Bachata-KNN is the approximate k-nearest-neighbour search engine of a robotics
point-cloud accelerator. For each query it returns the four nearest points of
a tile of up to 2,048 points, with their exact squared distances. Eight query
lanes share eight point banks and four node banks through one round-robin
arbiter. The block is an ASAP7 hard macro clocked at 1.35 GHz, with an
AHB-Lite register interface on a 450 MHz fabric clock, and the accelerator
places four copies of it.

![Routed layout](doc/layout.png)

The picture shows the routed block (194.4 x 129.6 um) with its clock nets,
and with signal and supply wiring hidden: the eight point banks in one row
along the north edge, in four mirrored pairs around their pin channels, the
node banks in two facing stacks in the lower middle, and the lanes, the
crossbars and the loader in the rows below the banks. `make picture` draws
it from the routed DEF of the layout that this commit's flow builds.

## Releases

Release 1.4, commit c980aac, is the part in the parent. It is a metal-only
ECO on the release 1.3 layout: `result_tdata[46]` is the approximate flag,
high when the query's elided count in bits 28:24 is not zero, and `INFO`
reads 0x1408. Its ECO script, its patches to the 1.3 RTL, model, benches and
cases, its sign-off configuration and its views build from that commit
([runs/release-1.4.rst](runs/release-1.4.rst)). Release 1.3 builds from
b020f53, release 1.2 from 1b5078c, release 1.1 from a520a25 and release 1.0
from 73f4295, each with its own flow.

## Mainline

The mainline sources describe revision 1.4 as the design. The RTL, the
model, the cases and both benches carry the approximate flag and the
revision, and the specification and the interface document give the change
in their revision histories. The result collector's output register loads
the flag into bit 46 itself, and no register of the metal-only change stays.
The change is recorded in [runs/change-1.4.rst](runs/change-1.4.rst).

The flow builds this RTL from scratch in the release 1.3 floorplan and
outline, with the spare groups placed as in 1.3, and the main configuration
`signoff/bachata_knn.toml` signs the result off. `[frozen]` holds the ports,
pins, pin order and outline to the release 1.3 DEF, which `make base` builds
from b020f53 and checks against `eco/release_1_3.sha256`. This layout is
mainline's signed-off state and not a release: its cells, clock arrivals and
timing views differ from release 1.4's, while its LEF is release 1.3's and
1.4's byte for byte.

The figures below come from the seventh whole sign-off run on commit
ffd6fdb (`signoff-7` in [runs/README.rst](runs/README.rst),
[runs/signoff-7.rst](runs/signoff-7.rst)), which gave SIGNOFF PASS with the
project's own checks.

| Target (specification) | Measured | Run |
|---|---|---|
| Compute clock 1.35 GHz at SS, hold at FF, 22 ps and 8 ps uncertainty, 5% OCV | setup +44.3 ps at SS, hold +2.5 ps at FF, both modes; the result outputs +117.5 ps against their budget | signoff-7 |
| Fabric clock 450 MHz, scan shift 200 MHz | met in the same run (shift setup 3.49 ns) | signoff-7 |
| At least 0.6 point evaluations per lane per cycle | 0.803 (workload run) | signoff-7 |
| About 80,000 placed cells, `LANES` 4 to 10 | 75,430 standard cells at `LANES` = 8, 1,574 of them hold buffers and 396 spare cells, none used | signoff-7 |
| SLVT at most 35% of cells | 17.4% | signoff-7 |
| Outline 3:2 at 63% starting utilization, die area at most 25,200 um2 | 194.4 x 129.6 um (25,194 um2), 62.9% at the start, 71.4% routed; outline, pins, pin order and LEF of release 1.3 | signoff-7 (goals and frozen checks) |
| Pins by edge, signal on M1 to M7, M8 and M9 for power | held by the floorplan check and the routing check, and unchanged since 1.1 (frozen check) | signoff-7 |
| Static IR drop at most 3% per rail | VDD 1.38%, VSS 1.68%, fed from the parent's bumps | signoff-7 |
| Idle standard-cell power at most 15% of full load | 5.4% (2.3 of 42.4 mW, estimate) | signoff-7 |
| Two lanes at a quarter rate at most 40% of full load | 31.7% (13.4 of 42.4 mW, estimate) | signoff-7 |
| At least 90% of flops behind clock gates | 99.2% of `clk` flops, 91.8% of `hclk` flops | signoff-7 |
| DRC and LVS | 0 violations, LVS clean | signoff-7 |
| No overflow before detailed routing | 49 tracks at the first global route, 17 when detailed routing starts (release 1.3: 70 and 24), 0 router violations (missed) | signoff-7 |
| Equivalence of the netlist with the RTL | the final netlist proved equal to the RTL directly (`make equiv`), and to the synthesized netlist by sign-off | signoff-7 |
| Line and branch coverage at least 90% | 100% and 99.4% | signoff-7 |
| Mutants | 29 of 30 caught, 20 of 20 control, and 12 of 12 faults, six of them in the revision 1.4 logic | signoff-7 |

Power at TT is 112.9 mW for the workload run by the sign-off command, of
which the SRAMs are estimated at about 74 mW. Standard-cell power is
38.8 mW there, against 39.0 mW for the 1.3 layout.

The RTL is frozen at commit d4ca3f3. Since then an RTL change needs a reason
from a report, a review finding or a failing test, recorded in `runs/`. The
change for revision 1.2 is recorded in
[runs/change-1.2.rst](runs/change-1.2.rst), release 1.3 changed no RTL, and
the change for revision 1.4 in [runs/change-1.4.rst](runs/change-1.4.rst).

## Open items

- **Routability.** The layout overflows by 49 tracks at the route stage's
  first global route and by 17 when detailed routing starts, where the
  specification asks for none; detailed routing ends with 0 violations. What
  limits it is the horizontal tracks in the lane field, which the lanes and
  the unfenced units fill in the fixed outline
  ([runs/floorplan-1.3.rst](runs/floorplan-1.3.rst)).
- **Mutants.** Two survivors stay pending in `signoff/pending`, each with its
  reason: `raw_level == 3'd7` stuck at 1 in `rtl/knn_descent.sv` (line 188),
  which survives the default draw, and the lost reset of `level1_pending` in
  the draw of seed 2.
- **Estimates.** The SRAMs have typical-only Liberty, so their access time,
  their power and the IR drop are estimates. No metal fill was inserted.
- **At a parent.** The Liberty views have not been read at a parent, and the
  physical netlist has not been LVS'd at one. This layout's clock arrivals
  and port timing differ from release 1.4's, so a parent must check its
  clock balancing and budgets against the new views before this layout
  replaces release 1.4 ([doc/integration.rst](doc/integration.rst)).
- **Not run on this layout.** The release run (`make release-run`) and a
  whole sign-off from a clean clone, since this layout is not a release.
- **Locked limit.** `cells = 160000` in the sign-off limits misstates the
  specification's estimate of about 80,000 placed cells. The limit is
  looser, so nothing fails.
- **1.5 GHz.** The survey of the paths at 666.7 ps met after the clock
  tree's repair with +3.95 ps on estimated wires, at 17.8% SLVT, and was not
  routed. The result port's absolute input budget is the limit, and the
  node SRAM read takes an estimated 36% of the period
  ([runs/speed-1.5-survey.rst](runs/speed-1.5-survey.rst)).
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
([runs/equiv-1.2.rst](runs/equiv-1.2.rst)).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command and the landing checks: case files against the model, the model's tests, the benches, coverage and mutants through sign-off, the whole flow from the RTL through detailed routing, the early sign-off run on the placed design, the floorplan, scan and flow checks, and equivalence of the routed netlist |
| `make cases` | Writes the bench cases from the reference model |
| `make base` | Builds release 1.3 from commit b020f53 with that commit's own flow and checks its database, DEF and netlist against the release hashes in `eco/release_1_3.sha256`. Sign-off holds the outline and the pins to its DEF |
| `make synth`, `floorplan`, `place`, `groute`, `cts`, `route` | Flow stages from the RTL, each redone only when the content of its inputs changes |
| `make eco`, `gds` | Repair timing on the extracted wires of the route stage's database and route the changed nets again, write the spare table, then stream the layout |
| `make views` | Writes the abstract LEF and the Liberty at SS, TT and FF, each corner in a session of its own, which sign-off compares with the copies in `views/` |
| `make signoff` | Builds release 1.3 (`make base`), the layout to GDS and its views, synthesizes the RTL for the equivalence checks, and runs the whole sign-off of `signoff/bachata_knn.toml` and then the project's own checks |
| `make release-run` | After `make signoff`, the release run on the same build. Sign-off runs on one build take a lock and run one at a time |
| `make own-checks` | Scan shift through every chain, the four-state reset check, the three power runs and their ratios, and the gating and SLVT shares |
| `make handoff` | After `make signoff`, writes the hand-off into `build/handoff/`: GDS, LEF, Liberty, netlists with and without fill and taps, SPEF, both modes' constraints and the three power reports, and the pin, clock and power tables of the integration notes |
| `make congestion` | Maps the route stage's first global route, with the overflowing edges and their nets by kind |
| `make equiv` | Proves the routed netlist equal to the RTL, with scan held off |
| `make paths`, `paths-trial` | Times the clock tree stage's database before and after its timing repair, classes the near-failing paths and draws them on the placement; `paths-trial` repairs that database again with a setup margin. With `FUNC_SDC=constraints/func_1500.sdc` and a `BUILD` of its own, the flow builds for the 1.5 GHz survey ([runs/speed-1.5-survey.rst](runs/speed-1.5-survey.rst)) |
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
