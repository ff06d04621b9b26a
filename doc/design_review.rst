Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported faults that they could show. A second review
of the plan added the cases R2-1 to R2-5. The table keeps each finding with
its failing case, its severity, the fix that now stands in the design (or
the reason for none) and the testbench run or flow run that covers it. A
testbench run is named by its plusargs (``test=move``). The runs are listed
in the document 'Engine testbench'.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - At full rate every cycle writes a hit bit through the activity
       macro's only write port, so a 64-word clear either loses a hit (a
       bucket reads idle after a hit and the move commits) or never ends.
     - high
     - A 64-bit stale-word register per lane. The clear sets it in one cycle,
       a hit on a stale word writes the whole word with its own bit, and a
       read of a stale word returns zero.
     - ``test=epoch``: a clear under full-rate traffic on every lane, a hit
       on a word cleared one cycle earlier, then a move on that bucket, which
       must veto.
   * - DR-2
     - A down member's samples fall to zero, so it became the target of
       every move, and a member could lose its last bucket in a group.
     - high
     - The top copies live-mask writes to the rebalancer. A down or
       zero-weight member is never a target, and a move never takes a
       member's last bucket in a group.
     - ``test=rebalance``: a member goes down under load, no move targets
       it, and every member keeps a bucket in every group.
   * - DR-3
     - The single-port 256x64 macro allows half a sample per cycle by
       read-modify-write, and the member state does not fit 64 bits.
     - high
     - Accumulators in registers (256 x 24 bits). The macro holds weight,
       average, band and the group's range, written at each fold.
     - ``test=average``: back-to-back samples to one member and to
       alternating members, averages read by MEMBER_RD and compared with
       the reference model.
   * - DR-4
     - A register stage in the top strip on the control bus moves the
       decision to T+9, after the final select of a lookup indexed at T+4,
       which then returns the old member after the commit point.
     - high
     - The control bus and the status return run from the hub's registers
       straight to the slices' port registers.
     - Assertions on the move table in the hub. ``test=move``: hits on the
       bucket in every cycle from T to T+10 in every slice and lane.
   * - DR-5
     - A flow on a down bucket is substituted to a neighbouring bucket's
       member in the word. Moving that neighbour changes the flow's member
       without a veto.
     - medium
     - No bucket is a candidate while its word holds an in-range bucket of
       a down member, and a live-mask write clears the candidate.
     - ``test=rebalance``: a down member in the candidate's word, and the
       rebalancer skips that bucket.
   * - DR-6
     - A late lookup built its "after" result from the slice's move
       register, which the next LOCK overwrote.
     - high
     - A late lookup takes the new member into its own pipeline at edge 5,
       and a move holds the control bus from T to T+11.
     - ``test=back_to_back``: two moves back to back with late lookups on
       the first bucket.
   * - DR-7
     - Between the rebalancer's choice and LOCK, software may rewrite the
       group, a live-mask write may take the target down, or an epoch clear
       may erase hits.
     - high
     - A candidate valid bit in the top, cleared by any of these. LOCK is
       sent only while it is set. R2-2 changes when it is set.
     - ``test=stale``: each of a table write, a live-mask write and an epoch
       clear between selection and LOCK, and no stale move commits.
   * - DR-8
     - With one synchronizer per domain, an APB write during a core reset
       completed after it, and a toggle handshake could hang.
     - high
     - Each domain sees the other's reset through a synchronizer. The APB
       side answers with an error at once while the core is in reset, and
       after a core reset the core takes a request only once it has seen
       the APB side's hold and then the request low.
     - ``test=core_reset`` and ``test=apb_reset``: each reset alone, in
       mid-traffic and in mid-move, with an access in the first cycle after
       each reset ends.
   * - DR-9
     - The port budgets named only the functional mode.
     - medium
     - The engine's port entries name both modes, and every level's
       constraints hold both modes.
     - Sign-off timing in both modes at every level.
   * - DR-10
     - Cell limits at twice the estimates let synthesis reach 1.5 times
       the estimate.
     - medium
     - None. The limit is a ceiling, and synthesis settings alone move the
       count by half. The count is recorded at the first synthesis.
     - First synthesis of every level, recorded in the run record
       'Synthesis'.
   * - DR-11
     - Two lookups per 0.671 ns is 2.9806 G/s against a goal of 2.98, so
       one lost cycle in 4,700 or a rounded bench clock fails the goal.
     - medium
     - The workload run counts whole cycles in steady state at the exact
       period given to it.
     - ``test=workload`` prints ``FIGURE slice_lookup_gps``.
   * - DR-12
     - The slice outline was sized for the base, not for the final netlist
       with hold buffers on every SRAM input.
     - medium
     - The outline is sized for the final netlist at 63% with room for the
       hold buffers.
     - First synthesis of both revisions and the placed utilization of
       each, in the run record 'Placement'.
   * - DR-13
     - Scaled from a reference point, the top's drop reads 1.2 to 2.5%
       depending on how bumps feed the grid.
     - medium
     - None to the split (0.8% in each partition, 2.2% in the top). The top
       feeds its grid at strap points under each bump pad.
     - Sign-off ``ir`` at every level.
   * - DR-14
     - With no rows under the partitions, 3,160 engine ports ran straight
       to partition pins about 2 um away, with no buffer of the engine's
       own between the port and the logic that it meets.
     - medium
     - A band of eight rows (2.16 um) between the south edge and the
       partition row holds a buffer for each lane port, and the north strip
       holds those of the other ports. The partition row moves up 1.62 um,
       and the channels grow from 7.78 to 8.64 um so that the 1.5:1 outline
       grows and the north strip keeps its height (9.936 um since the
       partitions were resized). The pins keep their order.
     - Sign-off ``electrical`` at the engine, in the run records 'Second
       layout pass' and 'Outlines for the utilization targets'.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R2-1
     - Right after an epoch clear every word reads zero, so a bucket that
       was hit all through the last epoch looks idle, LOCK finds no hit in
       its short window, and the move commits under a live flow.
     - high
     - Epoch phases: a clear starts a gathering phase of one epoch in which
       no activity read for the rebalancer and no LOCK is allowed, then a
       move phase follows until the next clear.
     - ``test=epoch``: with EPOCH at 400 cycles, a bucket hit every 390
       cycles never moves, an idle one does, and no move ends within 400
       cycles of a clear. The move protocol models check the same rule.
   * - R2-2
     - A software write between the rebalancer's choice and its activity
       read cleared a valid bit that was not set yet, and the read then set
       it, so a stale candidate could commit.
     - high
     - The valid bit is set when a group visit starts and cleared by any
       later write or epoch clear. The activity read never sets it.
     - ``test=stale``: a table write between the visit's start and its
       activity read makes the candidate stale. The move protocol models
       check the same rule.
   * - R2-3
     - Source and target were chosen by load alone, so with unequal weights
       buckets moved from the member under its share to the one over it.
     - high
     - Load is compared relative to weight by cross-multiplication, the
       source must be over its band and the target under its band.
     - ``test=average``: weights 3 and 1, averages 70 and 30, tolerance 2,
       and the move goes from the weight-1 member to the weight-3 member.
   * - R2-4
     - The asynchronously asserted reset fed ordinary flops, so a reset
       inside their setup window could reach one slice an edge before
       another and split the table copies during a commit.
     - high
     - Two plain synchronizer flops follow the reset synchronizer, so the
       assertion is synchronous too, and equal register stages carry it to
       the hub and every partition.
     - ``test=core_reset``: resets at three points between LOCK and the
       table write, after each of which all eight copies agree. Zero-delay
       simulation cannot show the metastable case, so the structure is held
       by the sign-off crossing check on the reset tree.
   * - R2-5
     - A core reset of a few nanoseconds between two pclk edges was never
       sampled by the APB side, so a waiting access hung.
     - high
     - The APB side captures the core reset asynchronously and holds it
       until its logic has ended the waiting access with an error.
     - ``test=core_reset``: a 4 ns core reset between two ``pclk`` edges
       during a waiting access ends it with ``apb_pslverr``.

Release 1.1 review
------------------

The specification's sections on spare cells, decoupling capacitance and
the monitor's access were read against the release 1.0 layout before they
were built, which gave S1 to S5, and once more afterwards by a reviewer who
had no part in them and was given only the requirements and the plan, which
gave the findings that follow them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - The ECO stage starts by removing fillers, and the kit's decap cells
       have the same LEF class, so decap placed before global routing would
       be gone from every signed layout. Locked instead, it would take the
       free sites that the route stage's and the ECO's hold repair need (the
       ECO changed 632 cells of the slice in release 1.0).
     - high
     - Decap is placed at the end of the ECO stage, after its detailed
       routing and before the fillers.
     - The ECO stage's log gives the decap count of every level, and the
       whole sign-off runs of release 1.1 (placement, routing, DRC and LVS)
       read layouts with decap in them.
   * - S2
     - Spare flops or clock gates with tied clock pins are unclocked register
       pins, which the sign-off's constraint check fails in both modes. A
       ``dont_touch`` flop also stops the tree builder.
     - high
     - The clock pin of each spare flop and clock gate is connected to its
       nearest leaf buffer once the tree is built. Neither carries
       ``dont_touch``.
     - ``make check-spares`` holds every spare flop and clock gate to a
       clock net. The sign-off ``constrained`` and ``clocks`` checks of
       release 1.1 pass at every level.
   * - S3
     - At 2% of instances, spares in drive strengths of x2 take the
       rebalancer from 63.9% to about 64.8% and the final slice from 63.4%
       to about 64.1%, and the die-area goals leave no room to widen either
       outline.
     - medium
     - Groups of 1.94 um2 in the smallest drive strengths, and the fewest
       groups that keep every row site within 40 um.
     - ``make check-spares`` gives utilization with and without spares
       against each target.
   * - S4
     - Supply straps cross the window on M5, M6 and M7. An abstract that
       shows the window open there lets the chip's router drop a signal via
       stack onto VDD or VSS, and the short is found only by the chip's LVS.
     - high
     - The abstract shows the straps inside the window.
     - ``make check-views`` reads the straps inside the window back from the
       abstract against the routed layout, and fails on
       ``tests/cases/check_views_bad``.
   * - S5
     - A window as wide as the keep-out (30 um) cuts every north-south route
       of the rebalancer over it on M5, its one vertical layer above M4, and
       about 440 nets would move into the strips beside the keep-out.
     - high
     - The window is sized for 16 via stacks and no larger.
     - The floorplan check measures the window in the routed layouts of the
       rebalancer and the engine. The rebalancer's congestion and timing at
       global route are in the run record 'Release 1.1'.
   * - V1
     - The plan said the view check counts tracks from the LEF abstract, but
       not what the abstract shows, so an abstract that obstructs every
       layer in full would leave the chip no way to the monitor.
     - high
     - The section "Abstract" states the abstract layer by layer: M1 to M7
       obstructed but for the keep-out below M5 and the window, the window's
       M5 straps as VDD and VSS pin shapes, its M7 strap as an obstruction,
       and M8 and M9 obstructed only on straps and bump pads.
     - ``make check-views`` reads the window, its straps and the free M8 and
       M9 tracks back from both revisions' abstracts, and fails on
       ``tests/cases/check_views_bad`` (M7 strap left out, M8 blocked over
       the outline).
   * - V2
     - The final rebalancer reads 63.49% with spares, under its bound of
       63.5%. Narrowing its core by one 0.432 um step would give 63.93%.
     - medium
     - None in release 1.1. The outline, pins and macro places are frozen
       with release 1.0, and the shortfall is 0.01 points.
     - ``make check-spares`` reports it as a listed miss.
   * - V3
     - The three stacks that are reached by M8 jogs were placed in one row,
       where their jogs, which all cross x = 168.996 to 169.476 um, would
       short.
     - medium
     - Each jog takes an M8 track of its own above the two rows of direct
       stacks, at y = 65.169, 65.249 and 65.329 um (plan and integration
       notes).
     - None. The chip's route is not drawn by the project.
   * - V4
     - The window's band holds four rows of landings, so it is larger than
       16 stacks need.
     - low
     - The stack count is set by the M9 tracks over the window's two M7
       gaps, 16. The window is 0.18 um taller than the rows and jog tracks
       need, because it takes the whole band that the M6 and M8 straps
       leave. It stays as laid out, since the layouts are signed.
     - The floorplan check measures the window in every routed layout that
       covers it.
   * - V5
     - M8 carries no route to the window, where the release asked for M8 as
       well as M9.
     - medium
     - None. The M8 straps are 1.7 um wide and 1.0 um apart, and the
       technology LEF asks for 1.0 um beside such a shape over a run of
       1.8 um or more, so no M8 wire fits between them. Narrower M8 straps
       would change the engine's power grid and IR drop. The plan and the
       integration notes state the route on M9 alone.
     - ``make check-views`` counts the free M8 and M9 tracks in the
       abstract.
   * - V6
     - The monitor's supply current is not in the IR drop budget.
     - medium
     - None. The requirements give no current for the monitor. The IR drop
       of release 1.1 leaves it out, and the integration notes say so.
     - None.
   * - V7
     - The band was chosen on the engine's setup slack, which moves by more
       than the window's effect from one layout to the next.
     - medium
     - The window's own wiring effect is small (run record 'Monitor
       window'). The lane outputs' budgets are checked in every hand-off.
     - ``make check-views`` (setup budgets of the hand-off models).
   * - V8
     - Decap is placed after the last detailed routing, so the router's own
       DRC never sees it, and decap enters LVS for the first time.
     - medium
     - The plan now says so. The sign-off's routing, DRC and LVS checks
       read the layouts with decap.
     - The whole sign-off runs of release 1.1 at every level.
   * - V9
     - The spare clock pins down the engine's channels and port band become
       sinks of the tree, which can add insertion delay everywhere.
     - medium
     - None. The engine's tree reaches its latest sink at 441 ps (a spare
       flop) against 408 ps in release 1.0 (base, clock tree stage). A tree
       of the spares' own and a hookup to the nearest leaf were both tried
       and cost more setup (plan, 'Spare cells').
     - The whole sign-off runs of release 1.1 (slack, clocks).
   * - V10
     - One tie cell drives 34 input pins, and the plan stated no limit.
     - low
     - The plan now states that neither Liberty nor the SDC limits fanout
       and that the tie net carries no timing.
     - The sign-off ``electrical`` check.
   * - V11
     - The spare check was not said to run in CI or to fail.
     - low
     - The plan now lists what ``make check-spares`` fails on. It runs in
       ``make test``.
     - ``make check-spares-fails``.
   * - V12
     - The spare flops fall outside the scan section's exceptions, and the
       plan did not say how equivalence treats them.
     - low
     - The scan section lists them. The scan traces leave them out by name,
       and the equivalence proofs pass with them as registers that feed
       nothing.
     - ``make scan-check``, ``make check-scan-description`` and ``make
       equiv``, and the sign-off ``equiv`` and ``rtl`` checks.
   * - V13
     - The chip-route table gave 40 tracks "between the pads", and the M8
       landing was 0.04 um in one place and 0.054 um in another.
     - low
     - The table now says between the bump strap groups. The two landing
       figures are both right: a stack's M8 landing is 0.054 um along x and
       0.04 um along y in the technology LEF's vias.
     - None.

Release 1.2 review
------------------

Release 1.1 was read against the specification's definition of signed
off, which gave R1 to R4, and the plan of release 1.2 was read before it was
built, which gave T1 to T5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Flat timing of the base revision misses setup by 7.3 ps at SS on
       ``lk21_rsp_tag[8]``, where the engine's own sign-off reads +58.0 ps.
     - high
     - The flat run counts the port budgets from the engine's own
       registers, as the engine's sign-off does, the partitions' clocks are
       balanced against them, and hold repair no longer pads the lane
       results. Flat setup is now at least +39.9 ps on the lane results
       and +13.2 ps overall. The 65.3 ps are taken apart in the run record
       'Clock reference across the hierarchy'.
     - ``make flat-timing`` in both revisions, at SS and FF in both modes.
   * - R2
     - ``make flat-timing`` could not fail, so ``make signoff`` exited 0 and
       the README called a revision signed off that one of the sign-off
       scripts did not pass.
     - high
     - The flat timing check fails on a negative slack, a missing report
       or an unparsed line unless ``signoff/pending`` lists the miss.
     - ``make flat-timing-fails`` in CI.
   * - R3
     - ``signoff/pending`` was empty while three own checks held listed
       misses in lists of their own.
     - medium
     - Each miss of an own script stands in ``signoff/pending`` under a key
       without a colon, with its figure, and the scripts read it there. A
       listed row under which nothing fails is itself a failure.
     - ``make check-spares``, ``make shadow-mutants`` and ``make
       flat-timing``.
   * - R4
     - Hold repair cost setup at every level (120 ps of hold cells on one
       output path of the engine, 16 ps of the rebalancer's setup in one
       ECO stage), and no hold cell had been traced to a cause.
     - medium
     - The router's hold repair padded ends that met the margin. It now
       repairs only ends that miss, which took the engine from 5,222 hold
       cells to 601, the slice from 3,773 to 2,720 and the rebalancer from
       4,386 to 3,262 (base). The census gives each class's cause.
     - ``make hold-cells`` (``hold-cells-fails`` in CI), run record 'Clock
       reference across the hierarchy', section 'Hold cells'.
   * - T1
     - Two references: the engine's own sign-off counts port budgets from
       its own registers and the flat run from all registers, so fixing the
       flat path alone leaves the published budgets on an unstated choice.
     - high
     - One reference: the mean clock arrival of the engine's own registers,
       stated per corner in the integration notes. Flat timing and the
       hand-off constraints count from it, and every level's port registers
       lie within 25.7 ps of it at SS and 12.8 ps at FF.
     - ``reference`` and ``arrival`` lines of ``make flat-timing``.
   * - T2
     - Advancing slice 2's clock alone, or writing the slice views without
       the clock driver, makes the engine's hold repair add delay to the
       same lane results.
     - medium
     - No partition's clock is advanced. A partition's clock pin may only
       be delayed, by a chain chosen against the top's registers at SS and
       FF, and the views stay written without driving cells. The engine's
       own run adds no hold cell on a lane result in either revision.
     - The clock tree stage's balance report, the engine's hold repair
       counts and the hold cell census.
   * - T3
     - The listed misses hold in both revisions, so neither release 1.1
       revision was signed off by the definition, while the integration
       notes' opening said both were.
     - medium
     - The README's status and the integration notes say so, and the
       README says the design is not signed off while a row stands in
       ``signoff/pending``.
     - None.
   * - T4
     - The engine's hand-off Liberty is written with the partitions linked
       flat, so it gives flat's clock-to-output already. The views that
       could be optimistic are the partitions' models that the engine's
       sign-off reads.
     - medium
     - The partitions' models are compared pin by pin with their routed
       netlists in the engine. The largest difference of any arc class is
       2.63 ps.
     - ``make model-check`` (``model-check-fails`` in CI).
   * - T5
     - ``make signoff`` never ran the four-state simulation, the spare
       check, the shadow map's mutant check, the view check or the scan
       description check, so it could exit 0 with one of them failing.
     - high
     - ``make signoff`` runs every own script of its revision, keeps going
       after a failure and exits non-zero if one fails.
     - ``make signoff`` in both revisions.

Release 1.3 review
------------------

Release 1.2 was read against the specification's definition of signed off,
which gave R5 to R8. The plan of release 1.3 was read before it was built,
which gave U1 to U5, and its layouts and benches gave U6 to U10.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R5
     - Three rows stood in ``signoff/pending`` (the final slice's and the
       final rebalancer's utilization with spares, and the shadow map's
       ``read_busy`` mutant), so release 1.2 was not signed off although
       every sign-off run passed.
     - high
     - The partitions are sized to their routed netlists (62.83% and
       64.07%), and a unit testbench of the shadow map catches
       ``read_busy``. ``signoff/pending`` is empty.
     - ``make check-spares`` and ``make shadow-mutants`` in both
       revisions, run record 'Outlines for the utilization targets',
       'Release 1.3', and ``runs/mutants.rst``.
   * - R6
     - The final engine kept 1,393 hold cells at the slices' request
       inputs, 902 of whose endpoints met hold with the margin once routed.
     - medium
     - The request inputs' hold is repaired on the routed, extracted
       layout only. The final engine holds 620 hold cells (49.3 um2)
       against 1,971 (145.8 um2), and 9 at partition inputs.
     - ``make hold-cells REVISION=final``, run record 'Request input hold
       on routed wires'.
   * - R7
     - The release runs from the clean checkout reported the ``lock``
       check N/A, so no release run compared the locked limits and
       testbench.
     - high
     - The clean checkout is cloned beside the working folder, where the
       sign-off command finds the locked copy.
     - Run record 'Release runs from a clean checkout', 'Release 1.3' on:
       ``lock`` passes at all six configurations.
   * - R8
     - The run record 'Clock reference across the hierarchy' read the
       sign-off command's port budget timing from a copy of its timing
       script with a report added.
     - medium
     - The command's checks are not copied, wrapped or altered, even to
       read them. The record says how that figure was read, and later
       diagnosis reads only the command's reports, logs and
       ``report.json``.
     - Run records 'Request input hold on routed wires' and 'Load sample
       hold and the engine's setup', which read the sign-off runs' timing
       reports and tables.
   * - U1
     - ``make check-spares`` counts taps, about half a point at each level,
       so widths worked without them miss: the rebalancer at four steps
       would read 64.65%, over its bound.
     - high
     - The widths are worked from the spare check's own count, taps
       included, in the plan's outline section, and the rebalancer takes
       three steps.
     - ``make check-spares``.
   * - U2
     - Hold slack at FF is +6.6 to +9.6 ps at the levels. The
       specification's bar is 0 with 8 ps uncertainty, and the 10 ps is the
       repair margin, so holding the levels to 10 ps would add hold cells
       after the widths are set.
     - low
     - The levels are held to the specification's bar, and the repair
       margin stays 10 ps.
     - The sign-off runs' hold figures at FF in both modes.
   * - U3
     - The engine's lane ports stand under their slice pins, so a narrower
       slice would move them.
     - medium
     - The engine's ports keep their places of release 1.2 from
       ``flow/engine_ports.txt``. A lane port may sit up to 0.432 um off its
       slice pin, and the floorplan fails beyond 2.16 um.
     - The engine's floorplan log (``pins: lane ports at most 0.432 um
       off their slice pins``).
   * - U4
     - The monitor window's via stacks need the rebalancer's M5 pairs
       under the engine's M7 straps, so any shift of the rebalancer's west
       edge or the engine's west margin that is not a multiple of 10.8 um
       breaks them.
     - high
     - Neither moves. Every partition keeps its west edge, and the
       channels and east margin take up the freed width.
     - The sign-off runs' grid and DRC checks of the engine.
   * - U5
     - The shadow map accepts a new word only while its flush is idle, so
       a unit bench with bursts back to back fails on the unmutated module
       unless the input rule is stated and kept.
     - medium
     - The plan states the input rule ('Shadow map'), and the unit bench
       keeps it exactly.
     - ``make shadow-unit`` and ``shadow-unit-fails`` in CI.
   * - U6
     - A hold cell added by the ECO stage on a rebalancer scan input read
       positive setup in the repair's estimate and -2.3 ps in the sign-off
       timer, behind a 92 um wire from the port's buffer.
     - high
     - The ECO stage runs a second round on the first round's extraction,
       which resized three cells (+12.2 ps).
     - The rebalancer's ECO reports, run record 'Request input hold on
       routed wires'.
   * - U7
     - The base engine's setup fell from +20.8 to +7.9 ps on a load sample
       input, whose four hold cells the tree and route stages placed for
       its 0 ps minimum budget on the re-laid partitions' views. Flat setup
       fell from +14.7 to +7.6 ps.
     - medium
     - None in release 1.3, where repairing those inputs on routed wires
       only left +4.2 ps and was taken out. Closed in release 1.4 (W1).
     - ``make flat-timing``, run record 'Request input hold on routed
       wires'.
   * - U8
     - The base slice grew by 1,086 cells, most of them hold cells at SRAM
       inputs limited by clock skew on the narrower slice's tree.
     - low
     - None. The base slice has no utilization target.
     - ``make hold-cells``.
   * - U9
     - A read of the shadow map is taken only while the map is idle, so an
       unbroken stream of writes holds it off without bound. In the engine
       the longest such stream is one fill of up to 4,096 cycles.
     - low
     - None. The plan states the behaviour ('Shadow map').
     - The unit bench's burst cases.
   * - U10
     - The shadow map's own assertion is checked in the simulator, and in
       Verilator only in a build with assertions enabled. The unit bench
       never resets the map mid-traffic or raises ``scan_en``.
     - low
     - None.
     - ``make shadow-unit``.

Release 1.4 review
------------------

Release 1.3 was read against the plan's item that the engine's setup does
not fall, which gave W1 and W2, and its run records against what they left
untimed, which gave W3. Trials for W1 and W2 gave W4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - W1
     - The base engine's sign-off setup fell from +35.5 to +8.9 ps (U7), on
       a load sample input whose route stage hold cell the extraction did
       not need: with it the input kept +30.9 ps of hold at FF against the
       10 ps margin.
     - high
     - The route stage leaves the load samples' hold out of its repair,
       and the engine's ECO stage keeps 45 ps of setup in hand on the
       extraction, which sped the samples' port buffers. Base engine
       sign-off setup +38.6 ps.
     - Run record 'Load sample hold and the engine's setup'.
   * - W2
     - The final engine's sign-off setup fell from +37.5 to +27.5 ps, on
       the paths from the rebalancer's outputs into the hub, which the
       repairs had left at +16.7 ps in the router's timer.
     - medium
     - The engine's ECO margin repairs them too. Final engine sign-off
       setup +53.7 ps.
     - Run record 'Load sample hold and the engine's setup'.
   * - W3
     - ``make signoff`` timed the engine flat at SS and FF only, and TT
       rested on a one-off probe.
     - low
     - ``make flat-timing`` times ``func`` and ``shift`` at TT too, and
       the hand-off carries those reports.
     - ``make flat-timing`` in both revisions, run record 'Flat timing of
       the engine', 'Release 1.4'.
   * - W4
     - The ECO stage's hold repair estimates the wires of its new cells
       faster than they route, so a large miss is over-repaired: five cells
       on each load sample, which by the estimate met the margin at
       +10.2 ps, kept up to +29.4 ps once routed.
     - low
     - Large misses are repaired after the tree, and the ECO stage tops
       up on the extraction. The load samples still keep up to
       +20.2 ps of hold at FF, which costs their setup.
     - Run record 'Load sample hold and the engine's setup', trial B.

Release 1.5 review
------------------

The plan for the metal-only change of the register access rules was read
against the locked testbench, the partitions' benches, the routed engine's
clock trunks and the spares near the APB block. That reading gave X1 to X4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - X1
     - The testbench files are locked. Checks added in place to ``tb/``
       would fail the ``lock`` check in every configuration, and copying
       the lock again would undo them.
     - high
     - The checks are in ``eco/metal.patch``, which make applies to a copy
       (``build/sources/REVISION/tb``). ``tb/`` equals the locked copy.
     - ``lock`` in every configuration, and ``signoff lock``.
   * - X2
     - The slices' and the rebalancer's configurations run the engine
       testbench over the unpatched ``rtl/wcmp_apb.sv``. A bench that
       always expects the new rules fails there.
     - high
     - Only the engines' design descriptions name the patched
       bench. The other configurations run the locked bench over ``rtl/``
       as in release 1.4.
     - ``bench`` in the slice and rebalancer configurations; the patched
       ``apb_reset`` run fails on release 1.4's RTL (run record
       'Metal-only change of the register access rules').
   * - X3
     - An incremental route on the routed engine moves neighbouring wires,
       and the ``clk`` and ``pclk`` trunks cross the APB block on M4 to
       M7, so upper masks and clock arrivals would change.
     - high
     - Every net but the 40 changed ones is held as special wiring in a
       scratch session, the changed nets are routed on M2 to M4, and their
       wiring is spliced into release 1.4's DEF. V4 and every layer from M5
       up are held by ``[frozen] layers``. One base net (``net2563``) loses
       its old M5 and M6 wires, and the configuration names it.
     - ``frozen`` and ``goals`` in the engine-metal configurations;
       ``scripts/gds_layers.py`` in ``make metal-views`` (both at commit
       9b92dc2).
   * - X4
     - The patch needs about 20 gates, while at most two spare groups lie
       within 40 um of the APB block. Without gating by ``psel``, state and
       reset, a read-only write in the APB reset would set ``pready_q``.
       The read data into ``prdata_q`` also ends the ``clk`` to ``pclk``
       crossing, bounded to one ``clk`` period.
     - medium
     - The patch uses 20 gates and two buffers from groups 17, 21 and 22.
       It gates the local changes with the setup phase out of reset
       (``take_n``), and gates the core decode where the old logic already
       holds ``psel``, state and reset. The read data bound keeps +297 ps
       (base) and +282 ps (final) at SS.
     - ``equiv`` in the engine-metal configurations; the ``apb_reset``
       run's release sweep; ``reports/metal_paths.rpt``.

Release 1.6 review
------------------

The APB side's handling of a core reset, the hub's own checks and the
engine's crossing declarations were read against the RTL of release 1.5.
That reading gave Y1 to Y3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - Y1
     - The capture of a core reset rises at any time and fed the request,
       the state and the response registers through logic, with no flop
       between. With ``rst_n`` falling 20 ps before a ``pclk`` edge and
       one input path 50 ps longer, a write in its setup phase ends with
       an error while its request stays set, and the next core access
       waits for ever. A held-back ``pslverr_q`` ends a cut read with
       zero data and no error.
     - high
     - Two ``pclk`` flops resynchronize the capture before any other use,
       so every register takes one view of the reset at each edge. An
       access whose setup phase falls on edge 1 or 2 after the fall ends
       with an error after up to two wait states.
     - ``make apb-reset`` (54 scenarios), which fails on release 1.5 in
       the nine held-back ones; ``crossings`` with four stages on
       ``rst_n``.
   * - Y2
     - The hub's move-table and slice-agreement checks were off while the
       reset pin was low, so edges 1 to 5 of every core reset, where a
       move is cut, went unchecked.
     - medium
     - The checks start once the hub's own reset has been seen and stop
       in shift, as the rebalancer's do.
     - ``bench`` in both engine configurations, every run passing with
       the checks on, core resets between LOCK and the table write
       included.
   * - Y3
     - The crossing entry of ``u_reset_tree.crossing_rst_n`` named no
       destination and called it a reset of the ``pclk`` side, which it is
       not. The entry of ``rst_n`` covered the capture's two flops but not
       its fan-out into ``pclk`` logic.
     - medium
     - ``crossing_rst_n`` is declared as data into the core state
       synchronizer. The ``rst_n`` entry names its four destinations and
       declares four stages, which the capture and its resynchronizer
       meet.
     - ``crossings`` in both engine configurations. On release 1.5's
       netlist the same entry fails at stage 2, whose flop feeds 84
       registers.

Release 1.7 review
------------------

The order of requests and core resets across the crossing, and the hub's
move-table checks, were read against the RTL of release 1.6. That reading
gave Z1 to Z3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - Z1
     - The APB side raises a request for an access set up at the first or
       second ``pclk`` edge after ``rst_n`` falls, before it sees the
       reset. After a short pulse the core side had seen the request low
       in its own reset and was armed again, so it took that request after
       the reset and ran it with the configuration registers at zero. An
       OP_CMD write of MOVE or TABLE_WR then wrote bucket 0 with member 0,
       which the documented recovery does not undo. With ``pclk`` stopped
       across a core reset, the first accesses after the restart did the
       same at every clock ratio.
     - high
     - After a core reset the core side arms only once it has seen the
       APB side's hold and then the request low, and reports ready only
       once armed.
     - ``test=reset_command`` in the engine testbench, and the unit
       testbench's order set (720 scenarios at five clock ratios), which
       fails on release 1.6 in 88 (``make reset-order-fails``).
   * - Z2
     - The hub's move-table checks looked back up to six edges and were
       disabled only at the edge they were evaluated. A hub reset that
       began and ended within that window left the look-back standing,
       and ``decide_on_time`` stopped a legal run.
     - medium
     - The checks look forward from LOCK and DECIDE under the same
       ``disable iff``, so a hub reset ends the attempt. They stay on
       through every core reset.
     - ``test=reset_lock``, which fails on release 1.6 at the assertion.
   * - Z3
     - An APB reset cleared the APB side's hold. At equal clock periods an
       APB reset during a 0.3 ns core reset let CORE_STATE read ready
       before the core's reset had run its course, or read 0x3, and the
       accesses that followed ended with ``apb_pslverr``.
     - medium
     - Either view of a core reset sets the hold, and no APB reset clears
       it.
     - The order set's ``presetn`` scenarios, six of which fail on release
       1.6 and 14 on release 1.5.
