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

## Release 1.2

Release 1.2 is commit 1b5078c. It is the released 1.1 layout with a
functional change made as an ECO, so a parent that already uses release 1.1
keeps its floorplan: the outline, the pins, their order and the place of
every released cell are unchanged, and the LEF is byte for byte the same. A
clean clone of it gave SIGNOFF PASS in both modes at every corner, in the
whole sign-off run of `make signoff` and in the release run, and `make
handoff` wrote every view. A first release run, made side by side with the
whole run, failed its equivalence check, and the same check passed in every
other run on that build. The runs are recorded in
[runs/release-1.2.rst](runs/release-1.2.rst), and the figures below come
from the fifth whole sign-off run (`signoff-5` in
[runs/README.rst](runs/README.rst)) and the release run.

What changed for the host (interface document, Result word and AHB-Lite
registers):

- Result word bits 45:42 carry the index of the lane that served the query,
  so the host can attribute long searches and elisions to lanes.
- `INFO` reads 0x1208: the revision 0x12 in bits 15:8 beside the eight
  lanes. Each revision bit comes from a tie cell of its own.

What changed in the layout, as built at commit 1b5078c:

- `make signoff` rebuilds release 1.1 from its commit, checks the database,
  DEF and netlist against the release hashes, and applies the change list
  `eco/release_1_2.tcl`. Twelve low ties of the lanes' result registers
  give way to high ties on their sites, and 27 cells add the revision to
  `INFO`. The nets that the change touched are routed again, and the
  router also moved short pieces of five other nets to make way.
- 36 groups of spare cells (396 cells, 0.53% of the cells) stand on a 9 x 6
  grid over the standard-cell area for later metal-only fixes, listed with
  their places in that commit's `eco/spare_cells.csv`.
- Sign-off holds the layout to the 1.1 database with `[frozen]`. The ports,
  the pins, their order, the outline and the placement are unchanged, no
  released cell moved, the twelve removed ties are listed with their
  reason, and 143 nets were routed again.
- The RTL changed once since the freeze, for this change request
  ([runs/change-1.2.rst](runs/change-1.2.rst)). The same RTL still goes
  through the whole flow in CI, as a respin would, and that flow's figures
  are recorded once in [runs/respin-1.2.rst](runs/respin-1.2.rst).

Release 1.1 still builds from commit a520a25 and release 1.0 from commit
73f4295 (clone the commit and run `make signoff`). Their changes are
recorded in [runs/release-1.1.rst](runs/release-1.1.rst) and
[runs/release-1.0.rst](runs/release-1.0.rst).

What stays open:

- The equivalence check failed once for no reason found (see the release
  record), so a release run should be made alone.
- Five nets that the change did not touch were routed again in short
  pieces beside spare flops, and the spare cells have not been used in a
  trial fix.
- The layout is release 1.1's, so its route stage's global route was 17
  tracks over the adjusted capacity when detailed routing started, and 35 at
  its first global route. The lanes fill the west part's rows to 72%, so a
  quarter of their logic spills into the channel, and its wires cross the
  same opening as the arbiter's. A respin of the 1.2 RTL raises these to
  389 and 442 tracks.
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

To rebuild the release, clone commit 1b5078c and run `make signoff`, then
`make handoff`. The clone must hold the repository's history, because the
base is built from commit a520a25. The flow runs with a fixed thread count
(`THREADS`, default 8), so it gives the same database every time.

| Target (specification) | Measured | Run |
|---|---|---|
| Compute clock 1.35 GHz at SS, hold at FF, 22 ps and 8 ps uncertainty, 5% OCV | setup +34.8 ps at SS, hold +2.7 ps at FF, both modes | signoff-5, release-1.2 |
| Fabric clock 450 MHz, scan shift 200 MHz | met in the same run | signoff-5, release-1.2 |
| At least 0.6 point evaluations per lane per cycle | 0.803 (workload run) | signoff-5, release-1.2 |
| About 80,000 placed cells, `LANES` 4 to 10 | 74,949 standard cells at `LANES` = 8, 1,271 of them hold buffers and 396 spare cells | signoff-5, release-1.2 |
| SLVT at most 35% of cells | 16.6% | signoff-5, release-1.2 |
| Outline 3:2 at 63% starting utilization, die area at most 25,200 um2 | 194.4 x 129.6 um (25,194 um2), 62.9% at the start, 71.1% routed | signoff-5, release-1.2 (goals check) |
| Pins by edge, signal on M1 to M7, M8 and M9 for power | held by the floorplan check and the routing check, and unchanged since 1.1 (frozen check) | signoff-5, release-1.2 |
| Static IR drop at most 3% per rail | VDD 1.40%, VSS 1.47%, fed from the parent's bumps | signoff-5, release-1.2 |
| Idle standard-cell power at most 15% of full load | 5.3% (2.2 of 42.1 mW, estimate) | signoff-5, release-1.2 |
| Two lanes at a quarter rate at most 40% of full load | 31.1% (13.1 of 42.1 mW, estimate) | signoff-5, release-1.2 |
| At least 90% of flops behind clock gates | 99.0% | signoff-5, release-1.2 |
| DRC and LVS | 0 violations, LVS clean | signoff-5, release-1.2 |
| Line and branch coverage at least 90% | 100% and 99.4% | signoff-5, release-1.2 |
| Mutants | 29 of 30 caught, 20 of 20 control, and 6 of 6 faults in the revision 1.2 logic | signoff-5, release-1.2 |

Power at TT is 112.4 mW for the workload run by the sign-off command, of
which the SRAMs are estimated at about 74 mW.

The RTL is frozen at commit d4ca3f3. Since then an RTL change needs a reason
from a report, a review finding or a failing test, recorded in `runs/`. The
one change since, for revision 1.2, is recorded in
[runs/change-1.2.rst](runs/change-1.2.rst).

## The next layout

The repository now builds the unchanged 1.2 RTL through the whole flow, in
the footprint of release 1.2, and the flow places the spare cells itself
([eco/README.rst](eco/README.rst)). Sign-off holds the ports, the pins,
their order and the outline to the release 1.2 DEF, which `make base`
builds from commit 1b5078c and checks against the release hashes. That
layout is not signed off, and the figures above are those of release 1.2.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command and the landing checks: case files against the model, the model's tests, the benches, coverage and mutants through sign-off, the whole flow from the RTL through detailed routing, the early sign-off run on the placed design, the floorplan, scan and flow checks, and equivalence of the routed netlist |
| `make cases` | Writes the bench cases from the reference model |
| `make base` | Builds release 1.2 from commit 1b5078c with that commit's own flow and checks its database, DEF and netlist against the release hashes. Sign-off holds the outline and the pins to its DEF |
| `make synth`, `floorplan`, `place`, `groute`, `cts`, `route` | Flow stages from the RTL, each redone only when the content of its inputs changes |
| `make eco`, `gds` | Repair timing on the extracted wires of the route stage's database and route the changed nets again, write the spare table, then stream the layout |
| `make signoff` | Builds release 1.2 (`make base`) and the layout to GDS, synthesizes the RTL for the equivalence check, writes the LEF and Liberty views, and runs the whole sign-off and the project's own checks |
| `make views` | Writes the abstract LEF and the Liberty at SS, TT and FF, which sign-off compares with the copies in `views/` |
| `make handoff` | After `make signoff`, writes the hand-off into `build/handoff/`: GDS, LEF, Liberty, netlists with and without fill and taps, SPEF, both modes' constraints and the three power reports, and the pin, clock and power tables of the integration notes |
| `make congestion` | Maps the route stage's first global route, with the overflowing edges and their nets by kind |
| `make equiv` | Proves the routed netlist equal to the RTL, with scan held off |
| `make margin-rtl11`, `margin-adjust30` | Margin builds on the same floorplan and flow, each in its own folder under `build/`: the release 1.1 RTL (from commit a520a25) through the whole flow to the routed database, and the 1.2 RTL with a global-route layer adjustment of 0.30 up to the congestion map |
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
