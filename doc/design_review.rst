Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it and
reported faults that they could show. A second reading of the plan against
the requirements added four cases (rows 13 to 16). Later plans that
changed the design were read the same way: the change of revision 1.4 (rows
23 to 31), the 1.5 GHz grade (rows 32 to 38) and the power recovery of
release 1.6 (rows 39 to 46). The table keeps each
failing case, its severity, what changed, and the test or run that covers
it. Runs named ``test=...`` are runs of the top-level testbench (see
Verification).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A query's last points reach the distance stages after the lane has
       moved on, so its ID is gone when it ends. With the result stream
       stalled, the next query's points are inserted over a finished list.
     - high
     - A finishing context keeps ID, coordinates and counts until the end
       reaches the list. A query starts scanning only while at most one
       earlier query of the lane has not left the result register.
     - ``test=backpressure``
   * - 2
     - With a deferral limit of 0 the last read can be elided, and with an
       empty home bucket and bound 0 no read is made at all. Such a query
       never finishes, and a pending load waits forever.
     - high
     - The scanner sends an end token after every query's last decision. It
       reads no bank and closes the query.
     - ``test=empty``, ``test=elision``
   * - 3
     - A synchronous reset cannot reach flops behind a closed root gate, so
       arbiter pointers keep their old value after ``rst_n``.
     - high
     - Every root gate is held open while its domain's reset is asserted,
       and the minimum reset length counts the synchronizer, the enable flop
       and one gated edge.
     - ``test=resetsweep`` (reset after idle, then a bank conflict); the
       four-state reset check
   * - 4
     - ``rst_n`` alone returns the compute side's configuration to its reset
       values while the registers still show the written ones.
     - high
     - After either reset the fabric side sends the whole configuration
       again, and ``query_tready`` stays low until it has landed.
     - ``test=resets``
   * - 5
     - An AHB transfer in the first cycle after ``hresetn`` lands in logic
       still held by a reset synchronizer.
     - medium
     - ``hresetn`` is used directly as a synchronous reset, timed as an
       input on ``hclk``.
     - ``test=resets``
   * - 6
     - The backtrack decision of a new query can use the fourth-best of the
       query before it.
     - medium
     - The decision uses the query's own fourth-best, which counts as the
       largest value until four of its own points are in the list.
     - ``test=fourthbest``
   * - 7
     - Node bank 0 serves every root read and limits throughput at eight
       and ten lanes.
     - medium
     - Nodes 0 to 2 are held in flops, so levels 0 and 1 need no bank read.
     - ``test=workload`` figure; the model's figure before the lane RTL
   * - 8
     - A configuration change in traffic takes effect on a ``clk`` edge that
       depends on the clock phase, which a model stepped on ``clk`` alone
       cannot follow.
     - medium
     - The specification fixes the edge on which a transfer lands, and the
       model steps both clocks at the testbench's exact edges.
     - ``test=config``
   * - 9
     - The lane-to-arbiter retry loop misses the period on LVT at the far
       corner of the lanes' region.
     - medium
     - The loop is built from SLVT where needed, requests are one-hot by
       bank, and every scanner's request flops stay within 100 um of the
       arbiter.
     - Placed timing of the retry loop, reported by name in the run records
   * - 10
     - The lanes' region runs at about 70% while the east half is nearly
       empty.
     - medium
     - Regions are sized from their units' synthesized area at no more than
       63%, and the macro block is kept to about 87 um wide.
     - Floorplan check in CI
   * - 11
     - Four stacked node banks block the channel's west opening, and the
       loader has no room.
     - medium
     - Node banks sit west of the rows, two against P0 and two against P4,
       and the loader and counters sit in the channel.
     - Global-route congestion at the channel opening, with its picture
   * - 12
     - The load stream's output budget against a balanced clock tree.
     - none
     - No fault, because budgets count from the mean clock arrival. Every
       port is registered at the boundary.
     - Sign-off port budget and port skew items
   * - 13
     - With every input registered, a result word is either taken twice or
       lost, because the block learns of ``result_tready`` one cycle late.
       An AHB read cannot return data in the data phase after its address
       phase.
     - high
     - ``result_tready`` and the AHB address-phase inputs feed next-state
       logic directly, within their budgets. Every other input and every
       output stays registered.
     - ``test=backpressure``, ``test=regs``, the testbench's stream and bus
       checks
   * - 14
     - ``hresetn`` during a configuration transfer clears the held data while
       the compute side captures it, so a torn configuration can be taken.
     - medium
     - The held data are never reset and change only while the request and
       the synchronized acknowledge are both low. A reset clears only the
       request.
     - ``test=resetsweep``; the crossing check in sign-off. Simulation
       cannot show a metastable capture, so the structure is what covers it.
   * - 15
     - A rejected tile leaves the old tile marked valid but partly
       overwritten, and queries run on a mix of two tiles.
     - medium
     - The first beat of a load clears tile valid, and only a correct beat
       1087 sets it again.
     - ``test=loaderr``
   * - 16
     - Writing a lane mask of zero strands a query already accepted by the
       dispatcher, so busy never clears and a load waits forever.
     - medium
     - ``query_tready`` falls at once, the queued queries still go to lanes
       of the last non-zero mask, and queued queries count as in flight.
     - ``test=config``

Floorplan of release 1.3
------------------------

The floorplan of release 1.3 (specification, Floorplan) changes the macro
arrangement, so it was read in the same way before its first layout run,
against the requirements and the measurements of the 1.2 respin (run records,
floorplan of release 1.3). The reading covered routability, timing and the
grid's IR drop. Rows 17 to 22 are its findings, and every fix went into the
plan before the first run. The runs then changed the plan further, and the
record gives each arrangement with its figures.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The arbiter gap was sized from the node banks' 260 pins alone
       (9.018 um). Its fence of 98.4 um2 then holds 65.0 um2 of arbiter and
       node crossbar with scan flops, 66% before the endcaps of its 52 short
       rows and about 80% after the respin's growth in layout.
     - medium
     - Every region's utilization counts scan flops, and no fence is sized
       above 63%. The arbiter later left the gap for a square fence of its
       own (62%), and the gap holds the node crossbar and the node banks'
       wrappers (26%), as the runs of the floorplan record show.
     - ``make check-floorplan`` (fence density after placement)
   * - 18
     - The plan counted the open rows 594 um2 short, because overlapping
       halos of abutting banks and of the pin channels were taken off twice,
       and quoted their use without scan flops. The corner north-west of the
       row (472 um2) lies more than 100 um from the arbiter, so lane cells
       there would break the retry-loop rule.
     - medium
     - Rows are counted as the union of what takes them, with scan flops.
       The north-west corner is the dispatcher's fence, beside the query
       pins.
     - Floorplan printout; ``make check-floorplan``
   * - 19
     - The bank band of 8 um gives about 207 tracks on M4 and M6 after the
       layer adjustment, for about 408 nets that run along the row to every
       channel (128 loader write data, 74 shared bank inputs, 122 node bank
       writes, 84 root nodes). Channels 2 and 3 also take 64 load data pins
       each, 342 nets against about 574 free tracks (80% after adjustment).
       In the 1.2 respin, 245 of the 442 overflowing tracks lay in and around
       the channel under those pins.
     - medium-high
     - The band's height is derived from its nets at 70% of the M4 and M6
       tracks (16.2 um). Each channel is sized for its banks' pins and the
       north pins over its pair (9.666, 9.666, 11.988 and 11.880 um).
     - First global route of the route stage (``make congestion``) and the
       cut-line report at the row's lower edge
   * - 20
     - Lanes now sit on both sides of the arbiter, so a request from a west
       lane can decide an east lane's next request. The 100 um rule then
       admits about 200 um of wire in the loop, which at about 0.8 ps/um
       takes the respin's +63 ps to about -9 ps.
     - medium
     - The retry loop is judged by its timing. The floorplan check fails
       below 20 ps of slack at placement and reports the farthest request
       flop, which is 112 um away in the 1.2 build, so the 100 um rule no
       longer stands.
     - ``retry_loop.rpt`` of the place and tree stages; ``make
       check-floorplan``
   * - 21
     - Thinning the via stacks in the band removed about half of the node
       banks' own M4-to-M5 supply vias, and the west area reached over bank
       0, at the 1.2 layout's IR hot spot.
     - low
     - Thinning leaves every via inside a macro's box and halo.
     - Sign-off IR drop
   * - 22
     - The plan's text put the row one track below the core edge (it is half
       an M4 track, 0.024 um), placed the load control pins over a channel
       (they lie over bank 4), and gave no derivation of the band.
     - low
     - Text corrected.
     - Specification, Floorplan

Revision 1.4 ECO plan
---------------------

The gate-level plan of the revision 1.4 ECO (run records, change request and
gate-level plan for revision 1.4) was read against the specification, the
interface document and the 1.3 netlist before the ECO script ran on the
release database. The reading traced the flag's inputs, the clock gates'
enable, the port path and the revision pins through the netlist, and timed
the change again in a placement estimate. Rows 23 to 31 are its findings.
Each fix went into the plan before the script ran. The ECO configuration,
the patched copy in ``build/patched`` and the ECO script that the rows name
belong to release 1.4 and build from commit c980aac. The mainline sources
now carry the change in the RTL, model, cases and both benches, and the main
configuration checks it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The lane bench expects ``INFO`` 0x1208 and zero in result bits 47:46,
       so it fails every flagged result and the ``INFO`` read of the patched
       RTL, and the file may not change.
     - high
     - The file stays as it is and still runs on the 1.3 RTL under the main
       configuration. The bench patch changes a copy in ``build/patched``
       (0x1408, bit 46 against bits 28:24), and the ECO configuration runs
       that copy.
     - ECO configuration, lane bench runs
   * - 24
     - The plan says that only touched nets are routed again but gives no
       method, and in release 1.2 the router moved five untouched nets.
     - medium
     - While the touched nets are routed, every other signal net's wiring
       stands as special wiring that the router cannot move. The script then
       gives each net its own wiring back and fails if any held net's shapes,
       any cell or the router's check changed.
     - ECO script, ``[frozen]`` nets_rerouted
   * - 25
     - The scan link nearest the flag flop (lane 4, 0.3 um) misses hold by
       13.9 ps at FF, and three delay cells leave only +6.8 ps in the
       estimate, which read FF hold 4.8 ps better than extraction.
     - medium
     - The flag flop joins the link from ``result_tdata[119]``, 3.6 um away,
       whose flop is on the same gated clock, so the link needs no delay
       cell.
     - Sign-off hold in both modes, scan shift check
   * - 26
     - A 21 um branch on ``u_results._0063_`` delays bits 42 to 48 by 7.8 ps
       at SS, raises that net's slew from 28 to 46 ps and takes their FF hold
       down to 10 ps. Two arrival figures were given the wrong source.
     - medium
     - The flag flop takes ``u_results._0074_``, whose clock gate stands
       4.7 um away, and the plan gives each figure with its source.
     - Sign-off timing and slew
   * - 27
     - Nine flops of the ECO'd netlist have no partner in the patched
       synthesis, the flag flop's name differs from the RTL register's, and
       the plan does not say how the project's own equivalence run is set up.
     - medium
     - The plan lists the nine registers and how the checks pair the flag
       flop, and gives the project's own run.
     - ``equiv`` and ``rtl`` of the ECO configuration, own equivalence run
   * - 28
     - The plan leaves out the ECO's sign-off configuration, its ``[frozen]``
       table and the spare table's update.
     - low
     - The plan gives them.
     - ECO configuration
   * - 29
     - The setup row names the path through bit 25 as the worst, from a
       report of two of the five inputs. The worst goes through bit 27.
     - low
     - Each input's path is reported.
     - Plan, expected slack
   * - 30
     - Bit 9's new low tie also holds group 10's unused spare inputs, which
       breaks "a tie cell of its own".
     - low
     - The specification says that bit 9 comes from group 10's low tie from
       revision 1.4.
     - Specification, Result collector
   * - 31
     - Small slips: a distance of 3 um that is 5.1 um, blank cells in the
       slack table, the old tie nets left with a driver and no load, and the
       chain's new length not given for the parent.
     - low
     - Corrected. Nets left with a driver alone are removed, and the
       integration notes give the chain's length.
     - Plan, integration notes

Speed grade at 1.5 GHz
----------------------

The plan for the 1.5 GHz grade (specification, Speed grade at 1.5 GHz) was
read by a reviewer who had only the requirements, the grade's targets and
the plan, before any RTL change. Its seven findings and what changed:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - With the take selecting at ``open_queries``, the grant would pass a
       second select. Both reach the flops within 5 ps of each other (survey),
       so the grant class (+26.65 ps after the tree's repair) could fall to
       +6 to +10 ps, under the grade's 20 ps. The 50 ps gain was also above
       the survey's own 35 ps estimate.
     - medium
     - Each bit is formed as one AND-OR level with the grant and the take as
       single terms, and the grant paths into ``open_queries`` are timed at
       the tree stage before the change lands. The gain is stated as 35 ps.
       The grant did not lose, but the take ended 8 to 31 ps worse after the
       tree's repair, so the change was left out.
     - Run records, Release 1.5, Scanner; equivalence with the revision 1.4
       RTL
   * - 33
     - The hold multiplexer on the collector's output register has no need
       shown (routed enables above +36 ps), puts a select before the
       ``result_tdata[46]`` D pin (+35.27 ps to about +15 ps) and clocks the
       256 flops whenever the root gate is open, about 0.28 mW more in the
       two-lane run against 0.21 mW at full load.
     - medium
     - The gates stay unless a trial build gains slack without losing power.
       The trial measures both paths, the idle and two-lane ratios and the
       gating share.
     - Run records, Release 1.5, Collector
   * - 34
     - The node bank read's failure formula used zero slack, while the grade
       keeps 30 ps there. At +52.5 ps the margin is lost at a Liberty access
       of 238.5 ps, not 265.7 ps.
     - medium
     - The specification gives both thresholds, ``218 + (S - 30) / 1.1`` for
       the margin and ``218 + S / 1.1`` for failure, and lists the 20 ps and
       30 ps margins.
     - Run records, Release 1.5, Node bank read
   * - 35
     - An IR split set per rating fails when both levels scale. A split that
       totals 3% at 1.35 GHz totals 3.33% at 1.5 GHz, because the parent's
       current rises by 1.11 too.
     - medium
     - The split is set once, at the 1.5 GHz currents, and holds at
       1.35 GHz, where the total stays under about 2.7%.
     - Integration notes, IR drop; grade's sign-off ``ir``
   * - 36
     - The root gates' enable times (450 and 525 ps) did not follow from the
       plan's own arrivals, which give 365 to 420 ps and 435 to 490 ps.
     - low
     - Restated.
     - Specification, Budgets
   * - 37
     - Routability was not covered. The survey did not measure congestion at
       1.5 GHz, and its build had 353 more hold buffers.
     - medium
     - The plan states the overflow bounds of 49 and 17 tracks and no router
       violation, and the record gives both figures for each 1.5 GHz build.
     - Run records, Release 1.5, Routability
   * - 38
     - The plan named no power reports at 1.5 GHz, no SLVT check, no way of
       holding the LEF, and no equivalence run against the revision 1.4 RTL.
     - low
     - One line each in the plan.
     - Project's own power, SLVT and gating checks on the grade's cases;
       ``[[rebuilt]]`` LEF; equivalence with the revision 1.4 RTL
   * - 39
     - The only trial with both power changes overflowed by 56 and 23
       tracks, over release 1.5's 20 when detailed routing starts, and the
       plan named no step for it. The Speed grade section still gave 49 and
       17 as the bound.
     - high
     - The clock tree puts its non-default rule on the root nets alone, since
       the gates of up to 64 registers added tree levels whose nets took
       double spacing in the congested column (63 such nets against 34 in
       release 1.5). The trial then overflowed by 39 and 11 tracks. The
       specification keeps release 1.5's 106 and 20 as the bound.
     - Run records, Release 1.6, Routability
   * - 40
     - The two changes were listed at 4.1 mW at 1.35 GHz and 4.5 mW at
       1.5 GHz, below the 4.32 and 4.80 mW that 10% needs, while the combined
       trial saved 1.3 mW more than its parts without a reason. Nothing was
       measured at 1.5 GHz or on sign-off's workload, and the count of about
       410 gates could not hold.
     - medium
     - The plan gives the combined trial's breakdown by class and unit, its
       own and sign-off power at both ratings, and the gate count of its
       netlist.
     - Specification, Power recovery; run records, Release 1.6
   * - 41
     - The trial kept 23.5 ps of setup on the flow's extraction at 1.5 GHz,
       with no figure for the node bank read or the collector's gate
       enables, whose path had moved by 90 ps between two builds with wide
       gates, and no hold figure.
     - medium
     - The plan gives sign-off's setup and hold on the trial and the path
       survey's node bank read. The build that is signed off is judged on
       each.
     - Run records, Release 1.6, Timing; sign-off ``slack``
   * - 42
     - The scanner's gate opens for scan shift, where the revision 1.4 enable
       did not, so the RTL proof holds only with ``scan_en`` low. The plan
       said neither that nor how the proof reads the gate, and named no fault
       for the gate. The fault that puts the copies back on the lane clock is
       revision 1.4 itself, so no port-level check can see it.
     - medium
     - The proof reads a library clock gate as the enable of its registers
       and holds ``scan_en`` low, which the plan states. A bench of its own
       counts the copies' clock edges against the gate's enable, and the
       fault that removes the gate fails it. The test enable is covered by
       the scan shift simulation through every chain on the final netlist.
     - ``make equiv-rtl``; gate bench and its fault; own scan shift check
   * - 43
     - The limits of 38.9 and 43.2 mW are 10% below rounded figures, and
       the idle and two-lane limits round release 1.5's figures up.
     - low
     - The plan aims at 38.88 and 43.15 mW and at release 1.5's unrounded
       idle and two-lane figures.
     - Project's own power checks
   * - 44
     - The 1.5 GHz breakdown seemed to scale power on ``hclk`` with the
       compute clock.
     - low
     - ``hclk`` runs at 450 MHz in the runs of both ratings. The unit that
       scales is the counters, which run on ``clk``, and the record now puts
       the idle run's 0.5 mW there.
     - Run records, Release 1.6
   * - 45
     - SLVT share, cell area and hold at FF of the trial were not given.
     - low
     - The plan gives them.
     - Project's own SLVT check; sign-off ``size`` and ``slack``
   * - 46
     - The Clock gating section said every gate is held open in reset,
       which the scanner's new gate is not, and the Speed grade section
       compared the LEF with release 1.4's view.
     - low
     - Both restated.
     - Specification, Clock gating and Speed grade
