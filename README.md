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
and with signal and supply wiring hidden: lanes in the west, point banks in
two mirrored rows in the east with the node banks at their west ends, and the
arbiter and crossbars in the channel between the rows. `make picture` draws
it from the routed DEF.

## Release 1.0

Release 1.0 is commit 73f4295. A clean clone of it was built to GDS and gave
SIGNOFF PASS in both modes at every corner, both in the whole sign-off run
of `make signoff` and in the release run (`signoff run
signoff/bachata_knn.toml --release`), with the outline and throughput goals
measured, the committed LEF and Liberty equal to the ones built, and the
project's own checks passing. `make handoff` then wrote every hand-off view.
The runs are recorded in [runs/release-1.0.rst](runs/release-1.0.rst), and
the release build is byte for byte the build of the third whole sign-off run
(`signoff-3` in [runs/README.rst](runs/README.rst)), whose figures are given
below.

What stays open:

- The route stage's global route exceeds the adjusted capacity by 208
  tracks on 203 edges, and by 128 after repair, in the channel between the
  bank rows, with free physical tracks on every one. Detailed routing then
  finishes with no violation (`signoff-3`, cause and the strap pitch tried in
  `congestion`).
- `signoff/pending` lists two mutants that no test can catch. The term
  `raw_level == 3'd7` in the descent unit is redundant, and a lost reset of
  `level1_pending` is cleared by the second gated edge of any reset.
- Timing and power through the SRAMs rest on their typical-only Liberty and
  are estimates. The DRC deck ran on 52 of the die's 260 windows that the
  command draws, with the SRAMs as black boxes.

To rebuild the release, clone commit 73f4295 and run `make signoff`, then
`make handoff`. The flow runs with a fixed thread count (`THREADS`, default
8), so it gives the same database every time.

| Target (specification) | Measured | Run |
|---|---|---|
| Compute clock 1.35 GHz at SS, hold at FF, 22 ps and 8 ps uncertainty, 5% OCV | setup +35.9 ps at SS, hold +6.7 ps at FF, both modes | signoff-3, release-1.0 |
| Fabric clock 450 MHz, scan shift 200 MHz | met in the same run | signoff-3, release-1.0 |
| At least 0.6 point evaluations per lane per cycle | 0.803 (workload run) | signoff-3, release-1.0 |
| About 80,000 placed cells, `LANES` 4 to 10 | 80,886 standard cells at `LANES` = 8 | signoff-3, release-1.0 |
| SLVT at most 35% of cells | 16.5% | signoff-3, release-1.0 |
| Outline 3:2 at 63% starting utilization, die area at most 25,200 um2 | 194.4 x 129.6 um (25,194 um2), 62.9% at the start, 72.9% routed | signoff-3, release-1.0 (goals check) |
| Pins by edge, signal on M1 to M7, M8 and M9 for power | held by the floorplan check and the routing check | signoff-3, release-1.0 |
| Static IR drop at most 3% per rail | VDD 1.40%, VSS 1.48%, fed from the parent's bumps | signoff-3, release-1.0 |
| Idle standard-cell power at most 15% of full load | 5.1% (2.3 of 44.5 mW, estimate) | signoff-3, release-1.0 |
| Two lanes at a quarter rate at most 40% of full load | 30.9% (13.7 of 44.5 mW, estimate) | signoff-3, release-1.0 |
| At least 90% of flops behind clock gates | 99.0% | signoff-3, release-1.0 |
| DRC and LVS | 0 violations, LVS clean | signoff-3, release-1.0 |
| Line and branch coverage at least 90% | 100% and 99.4% | signoff-3, release-1.0 |
| Mutants | 29 of 30 caught, 20 of 20 control | signoff-3, release-1.0 |

Power at TT is 114.5 mW for the workload run by the sign-off command, of
which the SRAMs are estimated at about 74 mW.

The RTL is frozen at commit d4ca3f3. Since then an RTL change needs a reason
from a report, a review finding or a failing test, recorded in `runs/`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command and the landing checks: case files against the model, the model's tests, the bench, coverage and mutants through sign-off, the flow through detailed routing, the early sign-off run on the placed design, the floorplan, scan and flow checks, and equivalence of the routed netlist |
| `make cases` | Writes the bench cases from the reference model |
| `make synth`, `floorplan`, `place`, `groute`, `cts`, `route`, `eco`, `gds` | Flow stages, each redone only when the content of its inputs changes. `eco` repairs timing on the extracted wires of the routed database and routes the changed nets again |
| `make signoff` | Builds to GDS, writes the LEF and Liberty views, and runs the whole sign-off and the project's own checks |
| `make views` | Writes the abstract LEF and the Liberty at SS, TT and FF, which sign-off compares with the copies in `views/` |
| `make handoff` | After `make signoff`, writes the hand-off into `build/handoff/`: GDS, LEF, Liberty, netlists with and without fill and taps, SPEF, both modes' constraints and the three power reports, and the pin, clock and power tables of the integration notes |
| `make congestion` | Maps the route stage's first global route, with the overflowing edges and their nets by kind |
| `make equiv` | Proves the routed netlist equal to the RTL, with scan held off |
| `make own-checks` | Scan shift through every chain, the four-state reset check, the three power runs and their ratios, and the gating and SLVT shares |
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
