Move protocol models
====================

The move protocol (lock, veto and commit across the eight table copies) is
checked by two small Murphi models in ``model/protocol``. The message model
follows the operations between the move hub, the slices, the rebalancer's
candidate and the software writes and epoch clears that meet them, and
treats a message that a state does not expect as an error. The pipeline
model follows one slice cycle by cycle, with its two lanes from the index
register to the final select, the hub's move table from T to T+11 and the
epoch timer. Both are sized at the smallest case in which requests collide:
two buckets in one table word, two members and one move at a time.

Running the models
------------------

The models need only the ``rumur`` model checker and a C compiler. You run
them with ``make model`` from the top of the repository, or with
``make -C model/protocol``. Each model is generated into C, compiled with
``-O2 -mcx16`` and run with a time limit. A model that reports a violation
or does not finish in time fails the target. The models are not part of CI.

.. list-table::
   :header-rows: 1

   * - Target or variable
     - Effect
   * - ``check`` (default)
     - runs both models as designed, each must pass
   * - ``check-fails``
     - runs every broken variant below, each must report its own violation
   * - ``run-move_messages``, ``run-lane_pipeline``
     - runs one model, with ``VARIANT=n`` to pick a broken variant by hand
   * - ``BUILD``
     - folder for the generated C, binaries and logs, default
       ``build/protocol`` at the top of the repository
   * - ``THREADS``, ``FAIL_THREADS``
     - checker threads, 4 for the design and 1 for the broken variants, so
       that their traces are the same on every run
   * - ``TIME_LIMIT``
     - seconds per model, default 300

Each model has a constant ``VARIANT``. Variant 0 is the design. The others
each break one rule, and are either the plan as first written or a mutant
that shows a check can fail. The log of each run, with its trace, is left in
the build folder.

Message model
-------------

``move_messages.m`` holds two slices with one table copy each, the hub, the
rebalancer and software. The control bus and the status return are one
message slot per slice. A software table write, live-mask write, epoch clear
or move is taken by the top when the bus is free. The rebalancer starts a
group visit, selects a candidate from its shadow map and live copy, has the
top read the activity word, and sends the candidate. The top sets the
candidate valid bit at the visit, sends LOCK only while it is set and the
move phase allows it, gathers the vetoes, and sends the decision. Each slice
opens its veto window at LOCK and closes it by itself, adding the activity
bit of the bucket. A lookup on the bucket after its slice closed the window
is late and takes its result from the decision.

Time advances in epoch ticks, and an epoch is two ticks. Ticks stop while an
operation is on the bus, because an operation takes at most 12 cycles and an
epoch is far longer. A flow is a stream of lookups on the moved bucket, and
it is active until a whole epoch passes with none of its lookups.

The model leaves out descriptor writes and fills (they act on the valid bit
as a table write does), the bands and load samples (the rebalancer may pick
any live target and any source holding two buckets), lookups on the second
bucket, substitution, the hub's cycle timing (the pipeline model has it),
resets and EPOCH zero. With EPOCH zero a move may LOCK right after a
software clear, so the spacing of clears and moves is then left to software.

Pipeline model
--------------

``lane_pipeline.m`` advances every register at each clock edge. A rule
firing is one edge, with the requests of both lanes and the hub's choice to
LOCK or to end the move phase as its inputs. The model holds:

* the hub's control register, the veto input register, the move timeline
  from T to T+11 and the epoch timer with its gathering and move phases
* the slice's move register, sticky veto register, decision register and
  epoch clear register
* per lane, the bucket table copy, the activity bits of the word with the
  stale-word bit, the activity output for the move check, and the pipeline
  from the index register (edge 4) to the final select (edge 9), each stage
  carrying the word read, the late mark and the new member of a late lookup

SRAM reads are read-first, so a read at the edge of a write returns the old
word. An epoch clear marks the word stale two edges after it leaves the hub,
after the hits of that edge. The activity bits are undefined while the word
is stale, so any logic that reads them then is an error. The model starts a
lookup at its index register, because edges 0 to 3 hold nothing that the
move reads, and a lookup's request is sampled four edges before its index.

Lane 0 looks up either bucket and lane 1 the moved bucket. The word starts
with every member live or with one member down, so that the moved bucket or
its neighbour substitutes. The gathering phase lasts three cycles. The move
phase may end at any edge, which stands for every longer epoch and lets a
second move LOCK as the first releases the bus. A flow on the moved bucket
is active while its last index is at most three edges old.

The model leaves out the top's activity reads (a hit they miss is caught by
the move's own activity read), software table, descriptor and live-mask
writes (their results during an access may be either member), the
descriptor stage, resets and the other three slices, whose paths have the
same depth.

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - Ownership
     - every result equals the member the engine holds for the bucket, and
       no move commits after a hit since the epoch clear
     - every result equals the member of its bucket at the edge it is
       chosen, the moved bucket changing at T+8, and all copies agree
   * - Active flows
     - a flow keeps its member while it is active
     - no move commits while a flow on its bucket is active at T+3
   * - Candidate
     - at LOCK the bucket is still the source's, the source keeps a bucket,
       the target and the word's members are live
     -
   * - Order
     - statuses arrive only for the operation in progress, a decision only
       after the slice's veto
     - a late lookup selects with its own move's decision, also when the
       next move locks at T+12, and the table write is at T+7
   * - Deadlock
     - from every state the bus can return to idle and the candidate can
       end (liveness)
     - the move timeline always reaches T+11 and releases the bus

Cover points show that commits, vetoes, stale candidates, late lookups, an
activity bit in the veto and a LOCK at T+12 all occur.

Results
-------

The design runs on 4 threads and each broken variant on one. Times are wall
clock on a loaded machine and vary by a few tens of percent.

.. list-table::
   :header-rows: 1

   * - Model
     - Variant
     - States
     - Time (s)
     - Outcome
   * - message
     - 0, design
     - 810,006
     - 12
     - no violation
   * - message
     - 1, valid bit set by the activity read
     - 47,507
     - under 1
     - candidate bucket no longer held by its source
   * - message
     - 2, no gathering phase
     - 36,698
     - under 1
     - an active flow changed member
   * - message
     - 3, a software MOVE leaves the valid bit alone
     - 153,995
     - 2
     - candidate bucket no longer held by its source
   * - message
     - 4, a software MOVE clears the valid bit when taken
     - 153,538
     - 2
     - candidate bucket no longer held by its source
   * - pipeline
     - 0, design
     - 8,480,285
     - 129
     - no violation
   * - pipeline
     - 1, no gathering phase
     - 752,195
     - 30
     - a move commits while a flow on its bucket is active
   * - pipeline
     - 2, compares start at T+2
     - 613,439
     - 28
     - a move commits while a flow on its bucket is active
   * - pipeline
     - 3, a register in the top strip on ``ctl_*`` and ``sts_*``
     - 1,224,521
     - 57
     - late lookup selects without its own move's decision
   * - pipeline
     - 4, no allowance for results that substitute onto the moved bucket
     - 1,034,039
     - 48
     - result differs from the member its bucket holds

Counterexamples and decisions
-----------------------------

In the traces, B is the moved bucket, B+1 its neighbour in the word, and
member 0 holds both until a move gives B member 1.

No gathering phase
~~~~~~~~~~~~~~~~~~

With an epoch clear at the end of each epoch and moves allowed at any time,
as the plan first had it, every busy bucket looks idle just after a clear.
The pipeline model finds this trace with the clear at edge X.

.. list-table::
   :header-rows: 1

   * - Edge
     - Hub
     - Slice and lanes
   * - X
     - EPOCH_CLR leaves the hub
     -
   * - X+1 = T
     - LOCK(B, 1) leaves the hub
     - lane 1 registers index B (request sampled at T-4)
   * - T+1
     -
     - LOCK held, the clear marks every word stale, which hides lane 1's new
       activity bit
   * - T+2
     -
     - the activity read of B returns 0 (stale word)
   * - T+3
     -
     - veto register clear, window closed
   * - T+4, T+5
     - veto clear taken, DECIDE commit leaves the hub
     -
   * - T+7
     -
     - all copies write member 1 into B

Lane 1's flow last looked up B three edges before the commit point, so its
next lookup returns member 1. The message model gives the same case in
messages: a lookup on B, a software epoch clear, a software MOVE of B at
once, and a late lookup that returns the new member.

Decision: an epoch clear starts a gathering phase of EPOCH cycles in which
no move may LOCK, software MOVEs included. The move phase follows and the
next clear ends it. The activity bits and the compares then cover every
index registered from two edges after the clear to two edges after LOCK,
at least EPOCH + 1 edges, so a flow whose lookups are at most EPOCH cycles
apart always vetoes. The rebalancer's activity reads also wait for the move
phase, since a read in the gathering phase sees too little activity to be of
use.

Valid bit set by the activity read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan first set the candidate valid bit with the candidate's activity
read. A write that lands between the rebalancer's selection and that read is
then not seen.

.. list-table::
   :header-rows: 1

   * - Step
     - Event
   * - 1, 2
     - two epoch ticks, the move phase begins
   * - 3, 4
     - the rebalancer starts a group visit and the top sees it
   * - 5
     - the rebalancer selects B (member 0 holds both buckets) for target 1
   * - 6 to 10
     - a software TABLE_WR gives B member 1 in both slices
   * - 11 to 15
     - the activity read returns 0 and sets the valid bit
   * - 16, 17
     - the candidate is sent and the top sends LOCK for B, which member 0 no
       longer holds

Decision: the valid bit is set when the group visit starts and never by an
activity read. Every table, descriptor and live-mask write, fill and epoch
clear that the top takes after the cycle in which it saw ``visit`` clears
it.

Software MOVE and the valid bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A software MOVE changes the table but was not among the events that clear
the valid bit. Clearing the bit when the top takes the MOVE is not enough,
because a visit can start while the MOVE is in its veto window.

.. list-table::
   :header-rows: 1

   * - Step
     - Event
   * - 1, 2
     - two epoch ticks, the move phase begins
   * - 3 to 8
     - a software MOVE of B to member 1 sends LOCK, both windows close
       without a veto
   * - 9, 10
     - the rebalancer starts a group visit and the top sets the valid bit
   * - 11
     - the rebalancer selects B from the shadow map, which still gives it to
       member 0
   * - 12 to 16
     - the software MOVE commits and both slices write member 1
   * - 17 to 21
     - the activity read returns 0
   * - 22, 23
     - the top sends LOCK for B, which member 0 no longer holds

With a second bucket in the group, the same order lets the rebalancer take
a member's last bucket. Variants 3 and 4 both reach this trace.

Decision: the commit of a software MOVE clears the valid bit at the decision,
when its table write is copied to the rebalancer, as any other table write
does. A vetoed MOVE changes nothing and leaves the bit.

Lookups that substitute onto the moved bucket
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only lookups whose index is B are compared with the move. A lookup on B+1
whose member is down takes B's member by substitution, and in the late
window it reads the old word. In this trace member 1 is down and B+1 holds
it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Hub
     - Slice and lanes
   * - T
     - LOCK(B, 1) leaves the hub
     -
   * - T+3
     -
     - lane 0 registers index B+1, window closed
   * - T+4
     - veto clear taken
     - lane 0 reads the old word, with no mark because its index is not B
   * - T+5
     - DECIDE commit leaves the hub
     -
   * - T+7
     -
     - all copies write member 1 into B
   * - T+8
     -
     - lane 0 returns member 0 with SUBST, while the table now gives NONE

Decision: no change to the lanes. A lookup whose result comes from B by
substitution and that is sampled during a MOVE access may return the result
with the old member or the new one, as for a table write. The rebalancer
never meets this, because a bucket is not a candidate while its word holds a
down member (finding DR-5), so only a software MOVE does. Such a lookup
returns the new member from index T+7 on, so each flow changes member once.

Checks that fail as they should
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Variant 2 of the pipeline model starts the compares one edge late. A lookup
on B whose index is registered at T+1 then writes its activity bit at T+2,
at the edge of the activity read, which returns the old word. It is neither
compared nor read, and the move commits while its flow is active. The window
has no cycle to spare.

Variant 3 puts a register in the top strip on ``ctl_*`` and ``sts_*``, as in
finding DR-4. LOCK reaches the slice at T+2, a lookup on B with its index at
T+4 is late, and its final select at T+9 comes at the edge where the
decision first reaches the slice, so it returns the old member after the
commit point.

Rules that now stand
--------------------

* Moves LOCK only in the move phase, which follows a gathering phase of
  EPOCH cycles, and the next epoch clear ends it. A clear waits for a move in
  progress, and a MOVE access in a gathering phase waits for the move phase.
* The candidate valid bit is set at the start of a group visit, never by an
  activity read, and cleared by every table, descriptor and live-mask write,
  fill, epoch clear and software MOVE commit taken after the top saw
  ``visit``.
* Compares run from T+1, the activity read is at T+2 and the window closes at
  T+3. Lookups with index T+3 to T+6 on B are late and take N at edge 5. The
  decision is held in the slice from T+6, the table write is at T+7 and the
  bus is held to T+11.
* A lookup that reaches B by substitution during a MOVE access may see
  either member.

Testbench runs from the models
------------------------------

Each counterexample is a directed run of the engine testbench below. A key
on bucket X is a key whose index, by the reference model, is X in the
group's range. The testbench cannot see edge T, so each run sweeps the
offset of its lookups or writes over the cycles in which T can fall.

A fold and its band walk take about 2,600 cycles, so at an AVG_INTERVAL
shorter than that a new fold is always due when a walk ends and no group is
ever visited. The two valid bit runs therefore start one fold for each
trial instead of setting an interval.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (APB)
     - Stimulus
     - Expected
   * - Gathering phase
     - DESC_WR group 1 with base 0x100 and count 16, FILL 0x100 to 0x10F
       with member 1, LIVE_WR members 1 and 2 live, EPOCH 64, CTRL[0] clear
     - in two runs, a flow on 0x100 with one lookup every 64 cycles on
       ``lk00``, then one every 47 cycles on ``lk31``, while software sends
       MOVE of 0x100 to member 2 back to back for 40 accesses
     - every MOVE is vetoed (MOVE_STATUS[1], MOVE_COUNT[15:0] stays 0) and
       every result on 0x100 is member 1 with HIT
   * - Valid bit from the visit
     - group 1 base 0x100 count 16, member 1 holds 0x100 to 0x10B and member
       2 the rest, members 1 to 3 live, weight 1 for members 1 and 2 and 0
       for member 3, TOLERANCE 64, EPOCH 512, CTRL[0] set, and load samples
       in every cycle alternating 4,000 for member 1 and 100 for member 2,
       which put member 1 over and member 2 under. Each trial starts one
       fold by writing AVG_INTERVAL 400 and then 0, and clears CTRL[0] at its
       end
     - no lookups on group 1. TABLE_WR 0x100 to member 1, wait k cycles,
       TABLE_WR 0x100 to member 3, wait for the visit to end, then one lookup
       on 0x100. The offsets k at which the outcome changes are searched for,
       to within a ``pclk`` period
     - the last lookup returns member 3, so no move of 0x100 commits after
       the second write, and as k grows the outcomes come in one order
   * - Software MOVE and the valid bit
     - group 1 base 0x100 count 3, 0x100 and 0x101 member 1 and 0x102
       member 2 (with no bucket on a member under its band the rebalancer
       has no target), members, weights, samples and the fold as above,
       EPOCH 128, CTRL[0] set
     - TABLE_WR 0x100 and 0x101 to member 1, wait k cycles, software MOVE of
       0x101 to member 2, wait for the visit to end, then one lookup on each
       bucket, with k searched as above
     - member 1 still holds one of its two buckets, unless the rebalancer's
       own move of 0x100 committed before the MOVE, which software then
       asked for
   * - Substitution during a MOVE
     - group 1 base 0x100 count 8, 0x101 member 3, 0x102 member 1, the rest
       member 2, LIVE_WR members 1 and 2 live and 3 down, EPOCH 0, one
       EPOCH_CLR
     - keys on 0x101 on all eight lanes in every cycle from 50 cycles before
       a MOVE of 0x102 to member 2 until 50 cycles after it, no lookups on
       0x102
     - the MOVE commits with MOVE_STATUS[7:4] = 7. Results on 0x101 are
       member 1 with SUBST before the access and member 2 with SUBST after
       it, either during it, and each lane changes once
   * - Late lookups
     - group 1 and its buckets as for the gathering phase, EPOCH 0
     - for each offset k from 0 to 40, EPOCH_CLR, then MOVE of 0x100 to
       member 2, with keys on 0x100 on all eight lanes in every cycle from k
       cycles after the OP_CMD write until the access ends. Repeat with a
       second MOVE of 0x100 back to member 1 right after the first
     - a committed first MOVE has MOVE_STATUS[7:4] = 7 and every result on
       0x100 sampled from the first lookup of the run to the start of the
       second access is member 2, a vetoed one leaves them member 1, and the
       sweep gives both outcomes
   * - Veto window edge
     - as for late lookups
     - for each offset k from 0 to 40, EPOCH_CLR, then MOVE of 0x100 to
       member 2 with one lookup on 0x100 on ``lk00``, k cycles after the
       OP_CMD write
     - if the MOVE commits the lookup returns member 2, and if it returns
       member 1 the MOVE is vetoed
