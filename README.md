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
two mirrored rows in the east with the node banks at their west ends, the
arbiter and node crossbar in the opening between the node banks, and the
point crossbar and loader in the channel between the rows. `make picture` draws
it from the routed DEF.

## Release 1.1

Release 1.1 is commit a520a25. A clean clone of it was built to GDS and gave
SIGNOFF PASS in both modes at every corner, both in the whole sign-off run
of `make signoff` and in the release run (`signoff run
signoff/bachata_knn.toml --release`), with the goals below measured, the
committed LEF and Liberty equal to the ones built, and the project's own
checks passing. `make handoff` then wrote every hand-off view. The runs are
recorded in [runs/release-1.1.rst](runs/release-1.1.rst), and the release
build is byte for byte the build of the fourth whole sign-off run
(`signoff-4` in [runs/README.rst](runs/README.rst)), whose figures are given
below. The block's function is unchanged since release 1.0: the RTL, the
model, the case files and the testbench are the same.

What changed since 1.0:

- The scan chains keep the flops behind one clock gate together, so far
  fewer shifts cross between gated branches. Hold is repaired with 2 ps in
  hand, 7 ps at the bank clock pins where sign-off's extraction differs
  most, and only at the clock tree stage and on the extracted wires, no
  longer on global routes. Hold buffers fell from 6,868 to 1,271, and
  `make eco` now writes a report of them by endpoint kind and stage
  ([runs/hold-buffers.rst](runs/hold-buffers.rst)).
- The arbiter and the node crossbar are fenced into the channel's opening
  between the node banks, and the power grid keeps fewer via stacks down to
  the rails where the wires crowd. The route stage's overflow fell from 208
  to 35 tracks at its first global route and from 128 to 17 when detailed
  routing starts ([runs/congestion.rst](runs/congestion.rst)).
- Setup is repaired on global routes to 20 ps. `signoff/bachata_knn.toml`
  holds every layout to release 1.0's outline, setup margin, cell area and
  standard-cell power as goals.

Release 1.0 still builds from commit 73f4295 (clone it and run `make
signoff`).

What stays open:

- The route stage's global route still exceeds the adjusted capacity by 17
  tracks on 17 edges when detailed routing starts, one track on each, with
  free physical tracks on every one. Detailed routing then finishes with no
  violation. The lanes fill the west part's rows to 72%, so a quarter of
  their logic spills into the channel, and its wires cross the same opening
  as the arbiter's (`congestion`).
- `signoff/pending` lists two mutants that no test can catch. The term
  `raw_level == 3'd7` in the descent unit is redundant, and a lost reset of
  `level1_pending` is cleared by the second gated edge of any reset.
- Timing and power through the SRAMs rest on their typical-only Liberty and
  are estimates. The DRC deck ran on 52 of the die's 260 windows that the
  command draws, with the SRAMs as black boxes.
- The GDS has no metal fill. The flow's DRC deck for this kit holds no
  density rule and the platform has no fill setup, so nothing in the flow
  or in sign-off asks for fill. The technology LEF does give density bounds
  for M5 (15% to 90% in 20 um windows) and for the pad layer (20% to 80% in
  100 um windows), and nothing has checked them on this layout. A parent
  that needs fill must add it and check those bounds.

To rebuild the release, clone commit a520a25 and run `make signoff`, then
`make handoff`. The flow runs with a fixed thread count (`THREADS`, default
8), so it gives the same database every time.

| Target (specification) | Measured | Run |
|---|---|---|
| Compute clock 1.35 GHz at SS, hold at FF, 22 ps and 8 ps uncertainty, 5% OCV | setup +36.7 ps at SS, hold +3.2 ps at FF, both modes | signoff-4, release-1.1 |
| Fabric clock 450 MHz, scan shift 200 MHz | met in the same run | signoff-4, release-1.1 |
| At least 0.6 point evaluations per lane per cycle | 0.803 (workload run) | signoff-4, release-1.1 |
| About 80,000 placed cells, `LANES` 4 to 10 | 74,526 standard cells at `LANES` = 8, 1,271 of them hold buffers | signoff-4, release-1.1 |
| SLVT at most 35% of cells | 16.7% | signoff-4, release-1.1 |
| Outline 3:2 at 63% starting utilization, die area at most 25,200 um2 | 194.4 x 129.6 um (25,194 um2), 62.9% at the start, 70.9% routed | signoff-4, release-1.1 (goals check) |
| Pins by edge, signal on M1 to M7, M8 and M9 for power | held by the floorplan check and the routing check | signoff-4, release-1.1 |
| Static IR drop at most 3% per rail | VDD 1.40%, VSS 1.47%, fed from the parent's bumps | signoff-4, release-1.1 |
| Idle standard-cell power at most 15% of full load | 5.3% (2.2 of 42.0 mW, estimate) | signoff-4, release-1.1 |
| Two lanes at a quarter rate at most 40% of full load | 31.1% (13.1 of 42.0 mW, estimate) | signoff-4, release-1.1 |
| At least 90% of flops behind clock gates | 99.0% | signoff-4, release-1.1 |
| DRC and LVS | 0 violations, LVS clean | signoff-4, release-1.1 |
| Line and branch coverage at least 90% | 100% and 99.4% | signoff-4, release-1.1 |
| Mutants | 29 of 30 caught, 20 of 20 control | signoff-4, release-1.1 |

Power at TT is 112.3 mW for the workload run by the sign-off command, of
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
