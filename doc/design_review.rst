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
       the core ignores a request until it has seen it low.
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
