Paths at 1.5 GHz
================

The next speed grade runs ``clk`` at 1.5 GHz in the same outline and pins,
built from the same RTL. Before that work starts, this run took the revision
1.4 RTL (unchanged since d87c579) through synthesis, floorplan, placement and
the clock tree stage with ``clk`` at 666.7 ps, to see which paths the shorter
period makes tight and what would close them. The run stops after the clock
tree stage and its timing repair, so nothing here was routed. Every figure is
the flow's own setup timing at SS on placement-estimated wires with the tree
propagated, and figures that touch the SRAMs rest on their typical-only
Liberty and are estimates.

Run
---

``constraints/func_1500.sdc`` is ``constraints/func.sdc`` with the period of
``clk`` changed to 666.7 ps and no other line changed. Uncertainty (22 ps
setup, 8 ps hold), the 5% derates, the port budgets of 300, 330 and 370 ps
in absolute time, ``hclk`` at 2,222 ps and the shift mode stay as they are.
The make variable ``FUNC_SDC`` names the functional constraints that
synthesis and every layout stage read and digest, and defaults to
``constraints/func.sdc``. Scan flops and clock gates go in as the flow
inserts them, and no RTL was changed.

Note that the reset and crossing bounds (``set_max_delay 740.7``) stay at
one 1.35 GHz period, because only the clock line changed. Their worst paths
had +221.9 ps before the tree's repair and +231.3 ps after it, so they would
still pass by more than 147 ps at 666.7 ps.

Two builds are compared, both at ``THREADS`` 4 and both from commit
ec348d6:

- ``build/speed-1.5``: the flow with ``FUNC_SDC`` set to the survey's
  constraints, up to ``cts``.
- ``build/s135``: the default flow (1.35 GHz) up to ``cts``.

The path reports of both come from ``make paths``. A second build of each
from commit ec348d6 gave the same stage figures, histogram, class table,
SRAM figures, SLVT shares and trial figures as the first.

With ``FUNC_SDC`` unset, every stage reads ``constraints/func.sdc`` as
before, so only the stage digests change, because the scripts' text
changed. The main flow at ``THREADS`` 8 built after this change gave the
same setup, hold, cell and overflow figures as before it (run signoff-7).

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.35 GHz
     - 1.5 GHz
   * - Synthesized cells, SLVT share
     - 67,973, 18.9%
     - 68,744, 24.1%
   * - Placement on ideal clocks: WNS, TNS (ps)
     - +43.11, 0
     - +19.72, 0
   * - Placement: retry loop, descent loop (ps)
     - +67.78, +50.86
     - +32.54, +29.26
   * - Tree before its timing repair: WNS, TNS (ps), failing endpoints
     - -20.04, -29.8, 3
     - -89.57, -786.3, 51
   * - After the tree's repair: WNS, TNS (ps), failing endpoints
     - +16.83, 0, 0
     - +3.95, 0, 0
   * - After the repair: retry loop, descent loop (ps)
     - +36.06, +26.25
     - +23.78, +17.04
   * - Hold at FF after the repair (ps)
     - +5.37
     - +5.91
   * - Hold buffers added by the tree stage
     - 1,550
     - 1,903
   * - Standard cells and their area after the repair
     - 75,181, 11,377 um2
     - 76,851, 11,510 um2
   * - SLVT share before and after the repair
     - 13.7%, 14.5%
     - 19.0%, 17.8%
   * - ``clk`` latency and skew at the registers (ps)
     - 228.6 to 283.7, 55.0
     - 245.2 to 284.6, 39.4

At 1.5 GHz the placement stage met setup on ideal clocks with +19.72 ps and
kept the retry loop at +32.54 ps, and ``make check-floorplan`` passed on it
(70.2% placed, the farthest request flop 98.1 um from the arbiter). The
propagated tree then broke 51 of the 34,554 ``clk`` endpoints, and the tree
stage's repair closed all of them. After the repair the block meets
666.7 ps at SS with +3.95 ps on estimated wires, at 17.8% SLVT.

The repair aims at zero slack and no further, so the +3.95 ps after it is
where the repair stopped and not the headroom of the design. At 1.35 GHz
the same stage ends at +16.83 ps, and release 1.4 signed off with +43.8 ps
after the route stage's repair with 20 ps in hand. The trials below show
what the repair can still buy at 1.5 GHz.

Slack histogram
---------------

Setup slack of the 34,554 ``clk`` endpoints at SS, in ps. The other path
groups (``hclk``, resets and crossings) keep +146 ps or more in every run.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - 1.5 GHz, tree before repair
     - 1.5 GHz, after repair
     - 1.35 GHz, after repair
   * - -100 to -80
     - 2
     - 0
     - 0
   * - -80 to -20
     - 15
     - 0
     - 0
   * - -20 to 0
     - 34
     - 0
     - 0
   * - 0 to +20
     - 175
     - 126
     - 12
   * - +20 to +40
     - 273
     - 566
     - 190
   * - +40 to +60
     - 461
     - 583
     - 293
   * - +60 to +80
     - 965
     - 759
     - 367
   * - +80 to +100
     - 1,768
     - 1,673
     - 437
   * - +100 to +200
     - 5,525
     - 5,535
     - 5,960
   * - +200 and above
     - 25,336
     - 25,312
     - 27,295

Path classes
------------

``scripts/path_survey.py`` puts every endpoint within 50 ps of failing into
a class by the units of its startpoint and endpoint (specification, Descent,
Scanner, Distance pipeline and top four, Arbiter, Result collector, Clock
gating), and a class's worst path into the tables and the picture. "Closes
at" is the shortest period at which that class's worst path, as placed and
repaired, would meet, which is 666.7 ps less its slack, because every class
is a full-cycle path of ``clk`` or a port budget in absolute time.

.. list-table::
   :header-rows: 1

   * - Class
     - Before repair: failing, worst (ps)
     - After repair: paths, worst (ps)
     - Closes at (ps)
     - 1.35 GHz after repair (ps)
   * - Clock-gate enables (inferred gates of the collector and the descent)
     - 27, -89.57
     - 44, +9.76
     - 656.9
     - +18.13
   * - Result port (``result_tready`` into the lanes' open-query counts,
       the collector and the dispatcher)
     - 19, -15.90
     - 76, +7.62
     - 659.1
     - +28.78
   * - Node SRAM read into the descent
     - 3, -3.89
     - 136, +17.04
     - 649.7
     - +26.25
   * - Arbiter grant (a lane's request flop to another lane's scanner)
     - 1, -0.48
     - 29, +26.65
     - 640.1
     - +36.06
   * - Lane descent (plane squarer and node choice)
     - 1, -0.18
     - 130, +4.67
     - 662.0
     - +16.96
   * - Descent to the node SRAM address
     - 0, +57.55
     - 7, +4.71
     - 662.0
     - +16.83
   * - Distance pipeline
     - 0, +5.63
     - 445, +3.95
     - 662.8
     - +16.83
   * - Fourth-best bound to the scanner's next request
     - 0, +22.44
     - 40, +23.58
     - 643.1
     - +29.64
   * - Scanner
     - 0, +43.88
     - 10, +22.28
     - 644.4
     - +43.57
   * - Descent to scanner hand-over
     - 0, +40.78
     - 11, +28.48
     - 638.2
     - +39.57
   * - Scanner to the point SRAM address
     - 0, +44.63
     - 12, +23.31
     - 643.4
     - more than +50
   * - Lane result register
     - 0, +49.50
     - 8, +35.67
     - 631.0
     - more than +50
   * - Result collector
     - 0, more than +50
     - 1, +35.27
     - 631.4
     - more than +50
   * - Configuration flops into the scanners
     - 0, +46.57
     - 3, +26.93
     - 639.8
     - more than +50

Before the repair two more paths came within 50 ps, from the loader's root
node flops into the descent (+18.85 ps), and the script lists them as other.
No path of the point SRAM reads, the point and node crossbars, the top-four
merge, the query and load ports or the dispatcher came within 50 ps before
or after the repair.

Worst paths
-----------

Lines from the path reports (``build/speed-1.5/paths/cts/near.rpt`` and
``tree/near.rpt``), with the columns fanout, cap, slew, delay and time. Each
excerpt keeps the launch, the steps that take most and the last gate.

The clock-gate enables failed most before the repair. The worst came from
``result_tready`` through an HB delay cell that an earlier repair had used as
a buffer, driving 11.6 fF, into one of the 37 gates that synthesis inferred
for the collector's output register (six or seven bits each). The gate's
setup is 60.65 ps, against 13 to 36 ps at the flops in these reports::

    Startpoint: result_tready (input port clocked by clk)
    Endpoint: u_results.clockgate$_4
                            330.00  606.32 ^ input external delay
         3    6.31   43.19   39.20  651.92 ^ input506/Y (BUFx2_ASAP7_75t_L)
         2    4.84   32.00   40.32  728.04 ^ remap9266/Y (OA21x2_ASAP7_75t_SL)
         2   11.64  186.64   93.69  891.68 ^ rebuffer9226/Y (HB1xp67_ASAP7_75t_SL)
                                    892.01   data arrival time
                            -60.65  802.44   library setup time
                                    -89.57   slack (VIOLATED)

After the repair the worst enable is in a descent unit::

    Startpoint: g_lane[5].u_lane.u_descent.raw_dimension[1]$_DFFE_PP_
    Endpoint: g_lane[5].u_lane.u_descent.clockgate$_36
         2    2.08   83.38   48.87  542.27 ^ g_lane[5].u_lane.u_descent._1885_/Y (NAND2xp33_ASAP7_75t_L)
         3    1.80   59.06   50.82  593.10 ^ g_lane[5].u_lane.u_descent._2905_/Y (XOR2xp5_ASAP7_75t_L)
         1    1.85   28.92   34.42  813.92 ^ g_lane[5].u_lane.u_descent._3186_/Y (AO21x1_ASAP7_75t_L)
                                    814.27   data arrival time
                            -53.12  824.03   library setup time
                                      9.76   slack (MET)

Result port, before and after the repair. ``result_tready`` arrives 330 ps
after the mean clock edge and fans out through the collector's move term to
all eight lanes::

    Startpoint: result_tready (input port clocked by clk)
    Endpoint: g_lane[5].u_lane.u_scan.open_queries[0]$_DFF_P_
                            330.00  606.32 ^ input external delay
         3    6.31   43.19   39.20  651.92 ^ input506/Y (BUFx2_ASAP7_75t_L)
        10    9.67   19.66   37.55  778.91 v rebuffer8188/Y (BUFx6f_ASAP7_75t_SL)
         1    0.73   40.99   20.88  858.59 ^ g_lane[5].u_lane.u_scan._0667_/Y (AOI221xp5_ASAP7_75t_SL)
                                    858.63   data arrival time
                                    -15.90   slack (VIOLATED)

    Startpoint: result_tready (input port clocked by clk)
    Endpoint: g_lane[6].u_lane.u_scan.open_queries[1]$_DFF_P_
         4   10.34   26.04   35.10  684.10 ^ _8183_/Y (OR2x6_ASAP7_75t_SL)
         2    8.78   53.40   48.06  732.16 ^ remap10153/Y (OA21x2_ASAP7_75t_SL)
         1    0.85   25.62   17.28  856.10 v g_lane[6].u_lane.u_scan._0637_/Y (NOR2xp67_ASAP7_75t_SL)
                                    856.16   data arrival time
                                      7.62   slack (MET)

Node SRAM read into the descent (after the repair, every cell on it is
SLVT)::

    Startpoint: g_node_bank[1].u_ram.u_macro
    Endpoint: g_lane[0].u_lane.u_descent.node_req[0]$_DFFE_PP_
         8   16.81   14.20  239.80  518.28 v g_node_bank[1].u_ram.u_macro/rd_out[8] (fakeram7_64x28)
         1    0.78   20.40   42.67  662.65 v g_lane[0].u_lane.u_descent._2849_/Y (OA33x2_ASAP7_75t_SL)
         1    0.62   37.53   20.00  853.72 ^ remap9355/Y (OAI21xp5_ASAP7_75t_SL)
                                    853.75   data arrival time
                                     17.04   slack (MET)

Arbiter grant before the repair, lane 3's request deciding lane 6's next
read::

    Startpoint: g_lane[3].u_lane.u_scan.point_req[1]$_DFF_P_
    Endpoint: g_lane[6].u_lane.u_scan.visited_count[3]$_DFFE_PP_
         5    3.00   34.29   44.31  493.75 v _7193_/Y (OR4x1_ASAP7_75t_SL)
         5    3.23   66.14   40.33  691.41 ^ g_lane[6].u_lane._2672_/Y (NAND2xp5_ASAP7_75t_SL)
                                    853.17   data arrival time
                                     -0.48   slack (VIOLATED)

After the repair the worst grant path runs from lane 1's request to lane 0
with +26.65 ps.

Lane descent, the plane squarer's cross product, and the distance
pipeline's square stage, where a 23-bit add ripples through five full-adder
carries::

    Startpoint: g_lane[4].u_lane.u_descent.plane_magnitude[3]$_DFFE_PP_
    Endpoint: g_lane[4].u_lane.u_descent.square_cross[14]$_DFFE_PP_
         1    1.56   60.98   74.47  494.22 v g_lane[4].u_lane.u_descent._2270_/SN (FAx1_ASAP7_75t_L)
         1    2.14   82.28   52.99  547.21 ^ g_lane[4].u_lane.u_descent._2569_/CON (FAx1_ASAP7_75t_L)
         1    0.86   40.22   29.68  872.89 ^ g_lane[4].u_lane.u_descent._3046_/Y (XOR2xp5_ASAP7_75t_SL)
                                    872.95   data arrival time
                                      4.66   slack (MET)

    Startpoint: g_lane[5].u_lane.u_distance.product_low[41]$_DFFE_PP_
    Endpoint: g_lane[5].u_lane.u_distance.square[95]$_DFFE_PP_
         1    1.53   61.62   31.02  490.88 ^ g_lane[5].u_lane.u_distance._3509_/CON (FAx1_ASAP7_75t_SL)
         2    1.54   83.07   40.05  813.24 ^ g_lane[5].u_lane.u_distance._4739_/Y (NOR4xp25_ASAP7_75t_SL)
         1    6.53   42.77   45.95  859.19 ^ g_lane[5].u_lane.u_distance._4741_/Y (XNOR2x2_ASAP7_75t_SL)
                                    863.36   data arrival time
                                      3.95   slack (MET)

Descent to the node SRAM address. Of its 10 cells, two are HB delay cells
that take 131 ps: a hold buffer from the repair at the bank's pins and an
HB1 that a setup repair used as a buffer::

    Startpoint: g_lane[2].u_lane.u_descent.node_req[0]$_DFFE_PP_
    Endpoint: g_node_bank[0].u_ram.u_macro
         1    0.71   23.62   69.54  762.44 v hold10895/Y (HB3xp67_ASAP7_75t_L)
         1    5.61  147.69   72.33  834.77 ^ g_node_bank[0].u_ram._114_/Y (A2O1A1Ixp33_ASAP7_75t_L)
                                    835.55   data arrival time
                            -50.00  840.27   library setup time
                                      4.71   slack (MET)

The other classes after the repair, by their worst path:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst path
     - Slack (ps)
   * - Fourth-best bound to the scanner
     - ``g_lane[3].u_lane.u_top4.distance[104]`` to
       ``g_lane[3].u_lane.u_scan.point_req[0]``
     - +23.58
   * - Scanner
     - ``g_lane[5].u_lane.u_scan.just_started`` to
       ``g_lane[5].u_lane.u_scan.visited_count[1]``
     - +22.28
   * - Descent to scanner
     - ``g_lane[1].u_lane.u_descent.path[0]`` to
       ``g_lane[1].u_lane.u_scan.point_req[2]``
     - +28.48
   * - Scanner to the point SRAM address
     - ``g_lane[0].u_lane.u_scan.point_req[6]`` to
       ``g_point_bank[6]``'s ``addr_in[6]``
     - +23.31
   * - Lane result register
     - ``g_lane[3].u_lane.u_distance.out_address[0]`` to
       ``g_lane[3].u_lane.result_word[149]``
     - +35.67
   * - Result collector
     - ``u_results.head[2]`` to ``u_results.result_tdata[46]``
     - +35.27
   * - Configuration
     - ``cfg_limit[0]`` to ``g_lane[5].u_lane.u_scan.point_req[6]``
     - +26.93

SRAM paths
----------

The macros' clock-to-output time is 218 ps in their Liberty, whatever the
slew and load, and 239.8 ps with the 10% derate that the constraints give
macros with only a typical view. Their setup is 50 ps on every input. Both
are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack, 1.5 GHz (ps)
     - Access time
     - Share of the data path
     - Share of the period
   * - Point bank read (to ``u_point_xbar.point_word``)
     - +129.50
     - 239.8 ps
     - 53% of 451.7 ps
     - 36%
   * - Node bank read (to the descent's ``node_req``)
     - +17.04
     - 239.8 ps
     - 42% of 575.2 ps
     - 36%
   * - Into the point banks (``addr_in`` from a scanner's request)
     - +23.31
     - setup 50 ps
     - n/a
     - 7.5%
   * - Into the node banks (``addr_in`` from a descent's request)
     - +4.71
     - setup 50 ps
     - n/a
     - 7.5%

Only the node bank read is tight. A point word goes from the bank straight
into the crossbar's register (specification, Distance pipeline and top
four), so the point reads keep +129.5 ps.

SLVT share
----------

Counted by ``scripts/vt_share.py`` on the netlist of each database, taps and
fill left out. The synthesized netlist at 666.7 ps held 24.1% SLVT by the
synthesis stage's own count (18.9% at 1.35 GHz), and placement and its
repair took the share to 19.0% by the time the tree was built. The
tree stage's repair changed the Vt of many cells in both directions and
ended at 13,679 of 76,851 cells (17.8%, 12.1% of the cell area), so the
repair that closed the 51 failing endpoints lowered the share. The bound is
35%.

Repair trials
-------------

``make paths-trial`` repairs the tree stage's database again with a setup
margin, without hold repair, to show how far sizing and Vt can go inside
the 35% bound. Hold is reported after it.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS, TNS (ps)
     - Hold at FF (ps)
     - SLVT
     - Standard cells
     - Worst class
   * - Tree stage as built
     - +3.95, 0
     - +5.91
     - 17.8%
     - 76,851
     - distance
   * - Margin 40 ps
     - +24.75, 0
     - +2.08
     - 24.2%
     - 77,655
     - result port, then the collector's gate enables (+26.02)
   * - Margin 40 ps, HB cells barred
     - +24.62, 0
     - +2.08
     - 24.0%
     - 77,692
     - result port
   * - Margin 80 ps
     - +10.40, 0
     - +2.98
     - 22.5%
     - 78,213
     - result port

With 40 ps asked for, every class inside the lanes came to +32 ps or more
(lane descent +32.29, distance +32.63, node SRAM read +34.01, node SRAM
address +47.27, arbiter grant +44.86), and the limit moved to the paths from
``result_tready``. Asking for 80 ps left the repair stuck on those same
endpoints, and it ended worse than with 40. Barring the HB cells from the
setup repair made no difference to the worst slack.

Picture
-------

.. image:: speed-1.5-paths.png

The placement at 1.5 GHz before the tree's repair (top) and after it
(bottom), with the worst path of each class drawn pin to pin, from an open
square at its start to a filled one at its end. The units are drawn dark
(lanes blue, descent units green, point crossbar orange, loader cyan,
arbiter red, node crossbar magenta) and the banks grey. The paths are red
for the arbiter grant, white for the result port, salmon for the clock-gate
enables, green for the lane descent, blue and light blue for the node SRAM
address and read, yellow for the distance pipeline, pink for the fourth-best
bound, violet for the scanner, light green for the descent to scanner
hand-over, magenta for the point SRAM address, olive for the lane result
register, pale cyan for the collector, light pink for the configuration
flops and grey for the root node flops. The result port's paths cross the
lane field from the west pins, and the arbiter grant and node SRAM paths
meet around the arbiter and the node stacks.

Fixes
-----

No class fails after the tree stage's repair, so none needs a fix to reach
the route stage. What matters is the margin that routing will eat. Inside
the lanes, sizing and Vt supply it, and the ports are the limit.

- Result port. The 330 ps budget is absolute, so this class loses the full
  74 ps of the shorter period, and both trials stopped on it. In the
  scanner, ``open_queries`` adds the start and subtracts ``result_take``
  after the take arrives. Preparing the count for both values of the take
  and selecting at the flop keeps every cycle. It removes the lane's 58 to
  60 ps of logic after the take (three gates in the worst paths after the
  repair and in the 40 ps trial) less a 2:1 select, about 35 ps by the path
  delays. The same applies to the collector's ``queued`` and ``head`` and
  the dispatcher's flight count. Registering ``result_tready`` before use
  would let the output register take its next word one cycle later after
  every transfer, which changes the port's cycles (specification, Result
  collector), so it is not open to this job.
- Clock-gate enables. A gate's enable gets 53 to 61 ps of setup and a clock
  that arrives 10 to 30 ps before the flops', so it has about 60 ps less
  than a D pin (required 812 ps at ``u_results.clockgate$_6`` against 875
  ps at the lanes' flops in the 40 ps trial). Loading the collector's
  output register through a hold mux instead of its 37 inferred gates keeps
  the cycles, and the register stays behind the collector's root gate for
  idle power. The expected gain there is about 45 ps, the 60 ps less the buffering of
  ``move`` to 256 selects. The descent units' inferred gates can be treated
  the same way if routing makes them tight.
- Node SRAM read into the descent. The macro's estimated access time is 36%
  of the period and every cell on the path is already SLVT. The word must be
  compared in the cycle in which it arrives (specification, Descent), and
  that cycle decides when the query finishes, so pipelining it changes the
  result port's cycles. The class meets with +17.04 ps after the repair and
  +34.01 ps in the 40 ps trial, and the nets take only 25 ps of it, so
  placement can add little. If the real SS access time is more than 17 ps
  above the derated typical figure, this class fails and no change inside
  the port rules recovers it.
- Lane descent, distance pipeline, node SRAM address and arbiter grant.
  Vt and sizing: the 40 ps trial took them to +32.29, +32.63, +47.27 and
  +44.86 ps at 24.2% SLVT. After the repair the worst endpoints of the
  distance pipeline's four stages lie between +3.95 ps (squares) and
  +11.77 ps (sum), so moving logic from one stage to another gains little. The arbiter grant is the retry loop, which must stay one
  cycle (specification, Arbiter).

Not run or not checked
----------------------

- Global and detailed routing, extraction, the ECO stage and sign-off were
  not run. The setup and hold figures are the flow's estimates, and no
  1.5 GHz figure exists for how much routing takes.
- The shift mode was not timed, because only the ECO stage reads its
  constraints.
- Congestion, power, IR drop and the gating share were not measured at
  1.5 GHz.
- The trials are not flow stages. They repair the tree stage's database
  without a new hold repair, and only their setup, hold and SLVT figures
  were read.
- Every SRAM figure rests on the typical-only Liberty with the 10% derate.
- One build at one thread count. The flow's databases depend on the thread
  count, so another count gives other figures of the same kind.

Commands
--------

::

    make BUILD=build/speed-1.5 THREADS=4 FUNC_SDC=constraints/func_1500.sdc cts paths check-floorplan
    make BUILD=build/speed-1.5 THREADS=4 FUNC_SDC=constraints/func_1500.sdc paths-trial PATHS_MARGIN=40
    make BUILD=build/speed-1.5 THREADS=4 FUNC_SDC=constraints/func_1500.sdc paths-trial PATHS_MARGIN=40 PATHS_DONT_USE='HB*'
    make BUILD=build/speed-1.5 THREADS=4 FUNC_SDC=constraints/func_1500.sdc paths-trial PATHS_MARGIN=80
    make BUILD=build/s135 THREADS=4 cts paths
    convert build/speed-1.5/paths/tree/paths.png build/speed-1.5/paths/cts/paths.png \
        -background white -splice 0x10 -append -resize 720x -colors 48 PNG8:runs/speed-1.5-paths.png
