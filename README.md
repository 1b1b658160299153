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
it from the routed DEF of the 1.3 layout, which the release 1.4 ECO changed
in 21 nets' wiring only.

## Release 1.4

Release 1.4 is commit c980aac. It is a metal-only ECO on the release 1.3
layout, whose base layers the parent has frozen, and it changes the function
for the host in two ways ([doc/integration.rst](doc/integration.rst),
Revision 1.4):

- `result_tdata[46]` is the approximate flag, high when the query's elided
  count in bits 28:24 is not zero, so that a result router can tell exact
  answers from approximate ones on one bit.
- `INFO` reads 0x1408 (revision 0x14).

In the layout, every cell of release 1.3, the spare cells included, keeps
its type and place. Seven spare cells make the flag and its flop, group 10's
ties set the two revision bits that change, and the old ties and the old
bit-46 flop stay in place with their outputs open. Only the 21 nets that
the change touches were routed again, while every other wire was held, and
the supply mesh is unchanged. The outline, the pins and the LEF are those of
release 1.3 byte for byte; the Liberty views are new, since bit 46 now has a
clock-to-output arc of its own. The gate-level plan, its review and the
change request are in [runs/change-1.4.rst](runs/change-1.4.rst).

The ECO'd layout has its own sign-off configuration,
`signoff/bachata_knn_eco14.toml`, with the same locked limits. It checks the
patched RTL, benches and cases, which `make patched` makes from the patches
in `eco/release_1_4/`, and holds the base layers, ports, pins, pin order,
outline and the layers of the supply mesh to the release 1.3 DEF with
`[frozen]`. The main configuration, `signoff/bachata_knn.toml`, still signs
off the 1.3 layout unchanged, and `make signoff` runs both. The 1.3 RTL,
model, benches, cases and flow are unchanged, so the 1.3 layout still builds
from this commit, release 1.2 from 1b5078c, release 1.1 from a520a25 and
release 1.0 from 73f4295.

A clean clone of the release commit, with an empty build folder, gave
SIGNOFF PASS in the whole sign-off run of both configurations (`make
signoff`, with the project's own checks on both netlists) and in the release
run of each configuration, made one after the other, and `make handoff`
wrote every view of the ECO'd layout. The runs are recorded in
[runs/release-1.4.rst](runs/release-1.4.rst), and the figures below come from
the ECO configuration's runs there (`release-1.4` in
[runs/README.rst](runs/README.rst)). The figures of the 1.3 layout in the same
clone are those of `release-1.3`.

The routability targets of release 1.3 are still missed, since the base
layers are 1.3's. That layout overflows by 70 tracks at the route stage's
first global route and by 24 when detailed routing starts, and detailed
routing ends with 0 violations. What limits it is the horizontal tracks in
the lane field, which the lanes and the unfenced units fill in the fixed
outline ([runs/floorplan-1.3.rst](runs/floorplan-1.3.rst)).

| Target (specification) | Measured | Run |
|---|---|---|
| Compute clock 1.35 GHz at SS, hold at FF, 22 ps and 8 ps uncertainty, 5% OCV | setup +43.8 ps at SS, hold +2.0 ps at FF, both modes; the flag's paths +83.2 ps at SS and its port +152.8 ps against 330 ps | release-1.4, eco-1.4-trials |
| Fabric clock 450 MHz, scan shift 200 MHz | met in the same run (shift setup 3.47 ns) | release-1.4 |
| At least 0.6 point evaluations per lane per cycle | 0.803 (workload run) | release-1.4 |
| About 80,000 placed cells, `LANES` 4 to 10 | 76,381 standard cells at `LANES` = 8, 1,827 of them hold buffers and 396 spare cells, 9 of them used | release-1.4 |
| SLVT at most 35% of cells | 14.5% | release-1.4 |
| Outline 3:2 at 63% starting utilization, die area at most 25,200 um2 | 194.4 x 129.6 um (25,194 um2), 63.0% at the start, 71.7% routed; outline, pins and LEF of release 1.3 and 1.2 | release-1.4 (goals and frozen checks) |
| Pins by edge, signal on M1 to M7, M8 and M9 for power | held by the floorplan check and the routing check, and unchanged since 1.1 (frozen check) | release-1.4 |
| Metal-only change on the frozen 1.3 base layers | base layers, ports, pins, pin order, outline and the supply layers V7 to M9 unchanged; 23 nets rerouted | release-1.4 (frozen check) |
| Static IR drop at most 3% per rail | VDD 1.38%, VSS 1.78%, fed from the parent's bumps | release-1.4 |
| Idle standard-cell power at most 15% of full load | 5.5% (2.3 of 42.7 mW, estimate) | release-1.4 |
| Two lanes at a quarter rate at most 40% of full load | 31.7% (13.5 of 42.7 mW, estimate) | release-1.4 |
| At least 90% of flops behind clock gates | 99.2% of `clk` flops, 91.8% of `hclk` flops | release-1.4 |
| DRC and LVS | 0 violations, LVS clean | release-1.4 |
| No overflow before detailed routing | 70 tracks at the first global route, 24 when detailed routing starts, 0 router violations (missed) | signoff-6 build, floorplan-1.3 |
| Line and branch coverage at least 90% | 100% and 99.4% of the patched RTL | release-1.4 |
| Mutants | 29 of 30 caught, 20 of 20 control, and 6 of 6 faults in the revision 1.4 logic | release-1.4 |

Power at TT is 113.2 mW for the workload run by the sign-off command, of
which the SRAMs are estimated at about 74 mW. Standard-cell power is
39.0 mW there, as in release 1.3.

The RTL is frozen at commit d4ca3f3. Since then an RTL change needs a reason
from a report, a review finding or a failing test, recorded in `runs/`. The
change for revision 1.2 is recorded in
[runs/change-1.2.rst](runs/change-1.2.rst), and release 1.3 changed no RTL.
The change for revision 1.4 is a patch to a copy of the 1.3 RTL, recorded in
[runs/change-1.4.rst](runs/change-1.4.rst).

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
| `make ci` | The test command and the landing checks: case files against the model, the model's tests, the benches, coverage and mutants through sign-off, the whole flow from the RTL through detailed routing, the early sign-off run on the placed design, the floorplan, scan and flow checks, equivalence of the routed netlist, and for revision 1.4 the patched model's tests, the patched benches and coverage on the patched RTL, the ECO on the flow's database and its equivalence checks |
| `make cases` | Writes the bench cases from the reference model |
| `make base` | Builds release 1.2 from commit 1b5078c with that commit's own flow and checks its database, DEF and netlist against the release hashes. Sign-off holds the outline and the pins to its DEF |
| `make synth`, `floorplan`, `place`, `groute`, `cts`, `route` | Flow stages from the RTL, each redone only when the content of its inputs changes |
| `make eco`, `gds` | Repair timing on the extracted wires of the route stage's database and route the changed nets again, write the spare table, then stream the layout |
| `make signoff` | Builds release 1.2 (`make base`), the 1.3 layout to GDS and the revision 1.4 ECO on it, synthesizes the RTL and the patched RTL for the equivalence checks, writes the LEF and Liberty views of both layouts, and runs the whole sign-off and the project's own checks of the main configuration (the 1.3 layout) and then of the ECO configuration (`signoff/bachata_knn_eco14.toml`) |
| `make release-run` | After `make signoff`, the release runs of both configurations on the same build, one after the other. Sign-off runs on one build take a lock and run one at a time |
| `make patched`, `patched-model` | Applies the revision 1.4 patches in `eco/release_1_4/` to a copy of the RTL, model, benches and cases in `build/patched`, and runs the patched model's tests and case check there |
| `make eco14`, `eco14-synth`, `eco14-equiv` | Checks the rebuilt 1.3 database against its release hashes, runs the revision 1.4 ECO on a copy and streams it; synthesizes the patched RTL; proves the patched RTL equal to that synthesis |
| `make views`, `eco14-views` | Write the abstract LEF and the Liberty at SS, TT and FF of the 1.3 layout and of the ECO'd layout, which sign-off compares with the copies in `views/release-1.3/` and `views/` |
| `make handoff` | After `make signoff`, writes the hand-off of the released ECO'd layout into `build/eco14/handoff/`: GDS, LEF, Liberty, netlists with and without fill and taps, SPEF, both modes' constraints and the three power reports, and the pin, clock and power tables of the integration notes |
| `make congestion` | Maps the route stage's first global route, with the overflowing edges and their nets by kind |
| `make equiv` | Proves the routed netlist equal to the RTL, with scan held off |
| `make margin-rtl11`, `margin-adjust30` | Margin builds on the same floorplan and flow, each in its own folder under `build/`: the release 1.1 RTL (from commit a520a25) through the whole flow to the routed database, and the 1.2 RTL with a global-route layer adjustment of 0.30 through the route stage's global route and its repair, without detailed routing (`make route-global`) |
| `make own-checks`, `own-checks-eco14` | Scan shift through every chain, the four-state reset check, the three power runs and their ratios, and the gating and SLVT shares, of the 1.3 layout and of the ECO'd layout with the patched RTL and benches |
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
