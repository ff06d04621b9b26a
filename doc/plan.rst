Engine plan
===========

The engine chooses an egress member for each flow of a weighted-cost
multipath group, and moves buckets between the members of a group to keep
each member's load near the share that its weight gives it. One engine
serves one quadrant of the switch. Four lookup slices each serve one ingress
pipeline with two lanes. A lane hashes a 320-bit flow key, reads the group's
descriptor, scales the hash into the group's bucket range and reads the
member from its own copy of the 4,096-bucket table. When that member is down,
a live member of the same table word is taken instead. The rebalancer
averages the egress load samples of the members, sorts the members into bands
against their weighted share, and offers one idle bucket at a time to move
from a group's most loaded member to its least loaded one. The top logic
runs each move across all eight table copies so that a bucket hit since the
aging epoch began is not moved, and it holds the APB3 registers. The engine
is built in ASAP7 for a 1.49 GHz clock. What you see at its ports and
registers is given in the Engine interface document and is not repeated
here.

Levels and names
----------------

The slice and the rebalancer are hardened partitions, and the slice is
hardened once and placed four times. The engine is the top level. It
contains the five partitions, a strip of top logic along the north edge
and the wiring between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAM macros
   * - slice
     - ``wcmp_slice``
     - ``u_slice0`` to ``u_slice3``
     - 54,000 each
     - 12 ``fakeregfile_128x64``, 2 ``fakeregfile_64x64``
   * - rebalancer
     - ``wcmp_rebalancer``
     - ``u_rebalancer``
     - 35,000
     - 3 ``fakeram_256x64``
   * - engine
     - ``wcmp_engine``
     - top level
     - 25,000 of its own
     - none

The planned cells are estimates from the requirements. The engine holds
about 276,000 cells and 59 macros. The sign-off names are ``slice``,
``rebalancer`` and ``engine``, and the final revision runs under the same
names with ``revision = final``. Widths and codes come from the package
``wcmp_pkg``. SRAMs, clock gates and synchronizers are instantiated through
wrapper modules (for example ``wcmp_clock_gate``), so each kit cell is named
in one place.

The slice parameter ``LANES`` is 2. The first synthesis records the cell
count of each level, and ``LANES`` goes to 1 only if a slice is larger than
one sign-off run can take (about 110,000 synthesized cells). One lane takes
about a third off the slice and halves its lookup rate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - ``clk``
     - 0.671 ns in ``func``, 10 ns in ``shift``
     - every register of the slices and the rebalancer, and the top's
       registers outside the APB side
   * - ``pclk``
     - 10 ns in both modes
     - the APB slave, its local registers and its half of the crossing

The two clocks are asynchronous. The only paths between them are the top's
request and acknowledge crossing and the reset-state synchronizers. The data
of the crossing is held stable while its request is high, so each path
between the clocks gets a maximum delay of one ``clk`` period without clock
latency in place of a false path. Hold is not checked on these paths. The
reset inputs get the same bound.

The mode is set by case analysis on ``test_mode`` and ``scan_en``:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation, and the timing of scan capture
   * - ``shift``
     - 1
     - 1
     - scan shift at 100 MHz on both clocks

Scan capture is timed as ``func``. In capture ``test_mode`` holds the clock
gates open, which only removes gating conditions. The clock gates are
``ICGx*`` cells with ``test_mode`` on their test enable.

The ``clk`` pin is on the north edge near the middle. Each partition builds a
clock tree in its own flow, and its hand-off records the mean latency of its
registers behind its clock pin for each corner and pin slew. The engine's
tree drives the partition clock pins, and after it is built a partition's
pin gets the shortest chain of clock buffers that brings the partition's
registers no more than 20 ps before the engine's own registers at SS and no
more than 12 ps after them at FF. No partition's clock is advanced. A
buffer's delay grows 1.7 to 2 times from FF to SS, against 1.68 for the
engine's tree and 1.57 for a partition's, so the two corners cannot both be
balanced exactly. The FF bound keeps the 690 request inputs of a slice
from needing hold cells in the south band. The engine repairs the hold of
those inputs only on its routed, extracted layout, in the ECO stage,
because the estimate on global routes reads them 5 to 10 ps worse at FF and
put hold cells on inputs that met hold. It repairs the hold of the load
sample registers after the tree and in the ECO stage but not on global
routes, for the same reason: each of their hold cells costs the samples'
setup about twice its FF delay at SS. The ECO stage runs twice, the
second time on the first's extraction, and at the engine it keeps 45 ps of
setup in hand (5 ps at the partitions).

Resets
------

Each clock domain has a separate reset (``rst_n`` for ``clk``, ``presetn`` for
``pclk``), and either can be applied while the other domain runs. What you
see at the ports in each case is given in the Engine interface document,
section "Clocks and resets". Core registers have a synchronous reset,
because the kit's scan flops have no asynchronous reset.

Core reset path
~~~~~~~~~~~~~~~

The core reset passes through seven register stages on its way to the
logic:

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - On a scan chain
   * - 1, 2
     - reset synchronizer, asserted asynchronously by ``rst_n``
     - no
   * - 3
     - plain flop, first stage for the assertion
     - no
   * - 4
     - plain flop
     - yes
   * - 5
     - trunk register in the top
     - yes
   * - 6
     - distribution register, one copy per destination
     - yes
   * - 7
     - reset port register of each partition, and a register of equal
       depth for the hub and the rest of the top's logic
     - yes

Stages 1 and 2 are asserted asynchronously, so a reset pulse shorter than a
clock cycle is not lost. Their output then changes at any time, so stages 3
and 4 resynchronize it and the assertion reaches the logic on a clock edge
too. Because all destinations are the same depth from stage 4, all four
slices, the rebalancer and the hub enter and leave reset at the same edge.

On release, stage ``n`` goes high at edge ``n``, counting as the Engine
interface does. The logic leaves reset with edge 7, so a request sampled at
the eighth edge is served. A release that misses the synchronizer's recovery
time adds one edge in silicon, which simulation does not show. On assertion,
the logic takes its reset values at the sixth ``clk`` edge after ``rst_n``
falls, or at the seventh when stage 3 resolves late.

At reset the stale-word registers of the activity macros are set, so all
activity words read as zero, and the rebalancer walks its member-state macro
and clears all 256 words. The rebalancer raises ``ready`` when the walk is
done. No other SRAM is written during reset.

APB reset path
~~~~~~~~~~~~~~

``presetn`` passes through a two-stage reset synchronizer, asserted
asynchronously, and the APB logic leaves reset with edge 2 of the release.
While the synchronizer output is low, ``apb_pready`` and ``apb_pslverr`` are
driven high from it, so an access ends at once with an error.

Crossing resets
~~~~~~~~~~~~~~~

Each domain receives the other's reset state through a separate synchronizer.
The core's reset state and its ready state are synchronized into ``pclk``.
The core is ready when it is out of reset and the rebalancer's ``ready`` is
high.

A core reset pulse can be much shorter than a ``pclk`` period, and after a
short pulse the core's internal reset lasts only a few ``clk`` cycles, so the
synchronized core state alone could miss it. The APB side therefore has a
reset synchronizer of its own on ``rst_n``, clocked by ``pclk``, which a core
reset of any length clears at once. Its output changes at any time, so two
more ``pclk`` flops resynchronize it before any other use, as stages 3 and
4 do on the ``clk`` side (section 'Core reset path'). Every ``pclk``
register then takes one view of a core reset at each edge, and the APB side
sees it from the third ``pclk`` edge after ``rst_n`` falls. From then on the
APB side holds the core down (``core_hold``) until it sees the synchronized
ready state low while the synchronized reset state shows the core out of
reset, and it treats the core as down until the ready state rises again.
Either view of a core reset sets the hold, and no APB reset clears it, so a
core reset during an APB reset still reaches the core side. While the core is down, an access that was
waiting for it ends with ``apb_pslverr`` and its request returns to idle,
and a new access to a core register ends at once with ``apb_pslverr``.
CORE_STATE bit 0 reads the resynchronized capture or the synchronized reset
state, and bit 1 is set while the core is not down.

An acknowledge and the resynchronized reset cross with the same two
stages, and in a waiting access the reset wins a tie. An access therefore
ends without an error only if the core answered it before ``rst_n`` fell.

The crossing is a four-phase handshake. After an APB reset the request
starts low, and a command that the core had taken finishes without an
acknowledge. After a core reset the core side takes no request until it has
seen the APB side's hold and then the request low, and its ready rises only
from then on. The APB side raises a request for up to two ``pclk`` edges
after ``rst_n`` falls, before it sees the reset, and after a short pulse the
core's own reset can end before that request reaches it. A low request alone
would therefore not show that the request is new. With the hold, a transfer
that began before a core reset, or that the APB side started before it saw
the reset, is never carried out after it (finding DR-8).

Lookup lane
-----------

Tables per lane
~~~~~~~~~~~~~~~

Each lane has a private copy of each table. The live mask is the exception,
with one copy in registers per slice used by both lanes.

.. list-table::
   :header-rows: 1

   * - Table
     - Contents
     - Storage per lane
     - Read port
     - Write port
   * - bucket table
     - 4,096 members of 8 bits, 8 buckets to a 64-bit word
     - 4 ``fakeregfile_128x64``
     - lookups
     - table writes from the top, byte mask
   * - descriptors
     - 256 words of 34 bits
     - 2 ``fakeregfile_128x64``
     - lookups
     - descriptor writes from the top
   * - activity
     - 4,096 bits, 64 to a word
     - 1 ``fakeregfile_64x64``
     - the top's activity reads and the move check
     - the lane's hits, one bit mask a cycle
   * - live mask
     - 256 bits
     - registers, one copy per slice
     - lookups of both lanes
     - live-mask writes from the top

All two-port macros are read-first, and a read in the cycle of a write to
the same word returns the old word.

Pipeline
~~~~~~~~

Edge 0 is the edge that samples the request, and stage n is the logic that
ends at edge n. The result is on the port nine cycles later, within the 12
cycles allowed. The final revision keeps
the same latency, so any stage that either revision needs is present in
both.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered at that edge
   * - 0
     - request (valid, key, group, tag) in the port registers at the south
       edge of the slice
   * - 1
     - hash partial sums, descriptor read address taken by both descriptor
       macros, and in the final revision the order compare
   * - 2
     - 32-bit hash, descriptor word after the 2:1 macro select
   * - 3
     - partial products of ``hash[15:0] x count``
   * - 4
     - bucket index ``(base + ((hash[15:0] x count) >> 16)) mod 4096``
   * - 5
     - move compare into the veto register, late mark and new member,
       bucket and activity addresses taken by their macros, activity hit
       written
   * - 6
     - bucket word after the 4:1 macro select
   * - 7
     - live bits of the word's eight members, the fallback and the move's
       new member
   * - 8
     - substituted member, with a result before and after the move for a
       late lookup
   * - 9
     - final select by the move decision, result registers driving the
       south-edge outputs

The hash is the CRC-32 of the Engine interface, section "Lookup function",
which is linear over GF(2). Stage 1 registers partial sums over parts of the
key, and stage 2 adds them.

The final revision orders address and port fields before the hash for groups
with the symmetric bit set. Because the hash is linear, the key itself is
not swapped. Stage 1 computes the partial sums of the four swappable fields
in both positions and, beside them, compares ``{address A, port A}`` with
``{address B, port B}``. Stage 2 picks one set of partial sums
with the compare result and the descriptor's symmetric bit, which arrives
from the macro in the same stage. No stage is added for the compare, and the
base must meet placed timing on stage 2 with the select's delay still unused.

Stages 3 and 4 scale the hash by the group's bucket count. The 16 x 13
multiply is reduced to partial products at edge 3, and edge 4 completes it,
keeps bits 28:16 and adds the base. The bucket table is spread over four
macros of 128 words, so the index register addresses all four and a 4:1
select by ``index[11:10]`` picks the word at edge 6. The index register is
copied beside each macro so that each SRAM address comes straight from an
adjacent register.

Stage 7 selects the live bits from the 256-bit mask. Stage 8 applies the
substitution of the Engine interface, section "Lookup function", using the
word's eight buckets that lie inside the group's range.

Activity and the stale-word register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every served lookup of a group with a nonzero count writes its bucket's
activity bit at edge 5 through the bit mask, so no read is needed. At full
rate this takes the write port in each cycle, and a clear of 64 words would
either lose hits or never finish (finding DR-1 in the Design review). An
epoch clear therefore writes nothing. It sets all 64 bits of the lane's
stale-word register in one cycle. A hit on a stale word writes the whole
word, with the hit's bit set and the other 63 cleared, and clears that word's
stale bit. A read of a stale word returns zero. When a clear and a hit meet
at one edge, the hit is written as the first of the new epoch.

Move protocol
-------------

A move takes bucket B of a group to member N. The hub in the top drives it
on the slice control bus, and it is timed by the edges below. T is the edge
at which LOCK leaves the hub's control register. The hub keeps one copy of
that register for each slice, and the four paths are of equal depth, so all
four slices act on the same edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - T
     - LOCK(B, N) leaves the hub
   * - T+1
     - LOCK held in the move register of all four slices, and each lane starts
       comparing its index register with B
   * - T+2
     - both activity macros of each slice take the read address of B's word
   * - T+3
     - the veto registers hold the compares of indices registered up to T+2
       and the activity bit of B, and the window closes (commit point)
   * - T+3 to T+6
     - a lookup whose index is registered as B is marked late
   * - T+4
     - the hub's input registers take ``sts_veto`` from the four slices
   * - T+5
     - DECIDE, commit or abort, leaves the hub
   * - T+6
     - the decision held in all four slices
   * - T+7
     - a commit's table write taken by all eight bucket macros, and
       ``sts_table_wr`` rises
   * - T+8 to T+11
     - late lookups reach their final select, and the bus carries nothing else
   * - T+12
     - earliest edge for the next operation on the bus

LOCK to table write is seven cycles of the ten allowed.

The veto window covers every hit since the epoch began. A lookup whose index
was registered at T or earlier wrote its activity bit by T+1, which the read
at T+2 sees. A lookup whose index is registered at T+1 or T+2 is caught by
the compare. The commit point is therefore edge T+3 in all lanes. A hit on B
before it vetoes the move, and a lookup after it returns N if the move
commits.

Lookups whose index is registered from T+3 to T+6 read the old word and do
not veto. Each one on B is marked late at edge 5 and takes N from the move
register into its pipeline. Stage 8 then forms two results, one from the old
word and one with bucket B holding N. A late lookup reaches its final
select at its index edge plus five, that is T+8 or later, and the decision
has been held in the slice since T+6, so the select always sees it.

Two rules keep these edges fixed. The control bus (``ctl_*``) and its status
return (``sts_*``) run from the hub's registers straight to the slices' port
registers, with no register in the top strip between them (finding DR-4).
The hub also holds the bus from T to T+11, because the last late lookup
makes its final select at T+11 and must still see this move's decision
(finding DR-6).

The compare loads only the veto register, and the write enables of T+7 are
driven from the slice's decision register, so neither path carries more than
a 12-bit compare or a gate in its cycle.

Candidate valid bit
~~~~~~~~~~~~~~~~~~~

The top keeps one valid bit for the rebalancer's current candidate (finding
DR-7). It is set when the rebalancer signals that a group visit starts
(``visit``). It is cleared by any table, descriptor or live-mask write, fill
or epoch clear that the top accepts after the cycle in which it saw
``visit``. The activity reads of the visit do not set it. The hub sends LOCK
only while the bit is set, and otherwise returns the move to the rebalancer
as stale. A software MOVE does not need the bit, but a committed one
clears it at its decision, when its table write is copied to the rebalancer,
because the shadow map the visit read has changed. The move protocol models
found this case (see the document 'Move protocol models').

Epoch phases
~~~~~~~~~~~~

With EPOCH nonzero, the epoch timer alternates two phases of EPOCH cycles.
An epoch clear starts the gathering phase, in which the activity of a whole
epoch builds up and no move may LOCK. The move phase follows, in which the
rebalancer's activity reads and all LOCKs, software moves included, are
allowed. The next clear ends it, and a clear waits for a move in progress to
end. With EPOCH zero the timer is off, clears come only from software and a
move may LOCK at any time.

Rebalancer
----------

The rebalancer takes one load sample per cycle and adds it to its member's
24-bit saturating accumulator. The 256 accumulators are registers (about
6,100 flops), because the single-port macro cannot read and write in each
cycle and has no write mask (finding DR-3). At the end of each averaging
interval the rebalancer walks the members in order and folds each
accumulator into the member's running average.

The bands follow from the sums of the weights and of the averages, both taken
over the members that are live and of nonzero weight. A member's share is
compared with its load by cross-multiplication, so no divider is needed. The
formulas are in the Engine interface, section "Rebalancer".

After the bands are set, the rebalancer visits the groups with a nonzero
count in turn. The source is the member over its band with the largest load
per weight, and the target is the member under its band with the smallest.
The rebalancer keeps a copy of the live mask, updated by the live-mask
writes that the top copies to it. A down member or one of zero weight is not
taken as a target, and a move does not take a member's last bucket in the
group (finding DR-2). The source's buckets are tried in ascending order. A
bucket is skipped while its word holds an in-range bucket whose member is
down, because flows on that bucket are substituted to another bucket of the
word and a move would remap them without a veto (finding DR-5). The first
remaining bucket whose activity bit is clear in all eight copies, as read
back through the top, is the candidate. The rebalancer reads activity only
in a move phase.

The three macros are used as follows:

.. list-table::
   :header-rows: 1

   * - Macro
     - Contents
     - Written
   * - shadow bucket map (two)
     - 8 buckets to a word, 256 words each
     - by the copies of table writes and fills, and by committed moves
   * - member state (one)
     - one word per member: average, weight, band, and the range of the
       group with the same number
     - once per member at each fold and band update, by weight and
       descriptor copies, and cleared after reset

Shadow map
~~~~~~~~~~

The shadow map (``wcmp_shadow_map``) holds the rebalancer's copy of the
bucket table in the two shadow-map macros. Bucket B is byte B[2:0] of word
B[11:3], in bits 8·B[2:0]+7 to 8·B[2:0], and bit 8 of the word selects the
macro: words 0 to 255 are in the low one and 256 to 511 in the high one.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``write_valid``
     - in
     - 1
     - a table write copy, at most one a cycle
   * - ``write_bucket``
     - in
     - 12
     - the bucket written
   * - ``write_member``
     - in
     - 8
     - its new member
   * - ``read_request``
     - in
     - 1
     - held with ``read_word`` until ``read_valid``
   * - ``read_word``
     - in
     - 9
     - the word to read
   * - ``read_valid``
     - out
     - 1
     - one cycle: ``read_data`` holds the word
   * - ``read_data``
     - out
     - 64
     - the word read

The macros have no write mask, so the map gathers the writes to one word and
then hands the word to a flush, which reads it from its macro, merges the
written bytes into it and writes it back. A word is handed over in the first
cycle after its last write that brings no write to it, or later if the
previous flush has not ended. The flush runs in the two cycles after the
handoff. A later write to a byte replaces an earlier one.

A read is taken in a cycle in which ``read_request`` is high and the map is
idle, that is, no write arrives, no word is gathered and no flush runs.
``read_valid`` follows three cycles later, and ``read_data`` then holds the
word with every write that arrived before the read was taken and with none
that arrived after it. A read is therefore taken at the earliest in the
fourth cycle after a write and, once writes stop, at the latest in the
sixth. Where reads and writes meet, the map returns the following:

* A read asked for in the cycle of a write to its word is not taken in that
  cycle, and it returns the word with that write.
* A read asked for during a burst of writes to its word waits until the
  burst has ended and the word has been flushed. It returns the word with
  every write of the burst, including the writes after the request. A burst
  that runs into the next word is flushed one word after the other before
  the read is taken.
* A read asked for while its word is flushed is taken after the flush has
  written the word back, and returns the merged word. A write that arrives
  after a read has been taken does not change that read's data and shows in
  the next read.

Users must keep one input rule, which the module's own assertion checks:
every write in the cycle of a handoff and in the two cycles after it must go
to one word (the same ``write_bucket[11:3]``). A write to a second word in
those cycles would replace the gathered word before the flush can take it.
Writes to three words in three consecutive cycles break the rule, and so do
writes to words A, B and A. In the engine only a fill writes in consecutive
cycles, and after its first word it moves to the next word every eighth
cycle.

Top
---

The top logic contains:

* the APB3 slave and its local registers (ID, CORE_STATE) in ``pclk``
* the four-phase crossing to ``clk``, and the core registers behind it
* the operation sequencer, which runs one operation at a time on the slice
  control bus
* the move hub with the candidate valid bit and the epoch timer
* the broadcast of table, descriptor and live-mask writes to all four slices,
  with a copy to the rebalancer
* the per-lane lookup and substitution counters
* the load-sample registers beside the north pins, which forward the samples
  to the rebalancer

Timing budget
-------------

Targets hold at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. At SS a
cycle leaves about 540 ps of logic between two flops:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - ``clk`` period
     - 671
   * - setup uncertainty
     - -20
   * - clock-to-Q of an LVT scan flop at SS
     - about -60
   * - setup of the capturing scan flop
     - about -25
   * - left for logic and wire
     - 566
   * - after the 5% derate
     - about 540

The SRAM views are typical only, so they take a 10% derate. The macros give
218 ps from clock to data, about 240 ps after the derate, which leaves about
300 ps for wire and at most a 4:1 select before the capturing register.
Each SRAM address comes from a register beside the macro. Two macro outputs
drive more than a select before their register. The descriptor's symmetric
bit selects the hash order in stage 2 of the final revision, and the move
check's activity word passes a 64:1 bit select, the stale mask and the OR of
both lanes into the veto register at T+3. Both fit in the 300 ps.

The macro views ask for 50 ps of hold on all inputs at all corners. With 8 ps
of hold uncertainty and about 30 ps of clock-to-Q at FF, about two delay
cells are added on each of the roughly 2,000 macro inputs of a slice. They
are counted in the outline.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay
     - Left in the engine
     - Registered in
   * - ``lk*_req_*``
     - 235 ps input
     - 416 ps less the port register's setup
     - the slice, at its south edge
   * - ``lk*_rsp_*``
     - 270 ps output
     - 381 ps less the result register's clock-to-Q
     - the slice, at its south edge
   * - ``ld_*``
     - 370 ps input
     - 281 ps
     - the top, beside the north pins
   * - ``apb_*``
     - 4 ns input and output
     - 6 ns less uncertainty
     - the top, in ``pclk``

Every port budget counts from the mean clock arrival of the engine's own
registers, which the engine's sign-off, flat timing across the hierarchy
and the hand-off constraints all use, and which the integration notes
state per corner. With the partitions balanced as above, every register on
an engine port path lies within 30 ps of it at SS and FF.
The port budgets apply in ``func`` and ``shift`` (finding DR-9). All
partition ports are registered inside the partition. The control bus and the
status return are one register stage each way between the hub and a slice,
over at most 170 um. Flops and clock buffers are LVT, and SLVT is used only
on paths that need it, up to 25% of cells.

Floorplan
---------

The engine is a 1.5:1 rectangle, estimated at 370 x 247 um. The partitions
stand side by side along the south edge in the order slice 0, slice 1,
rebalancer, slice 2, slice 3, from west to east. All partitions are placed
unmirrored (R0), so the lanes keep their pipeline order along the south edge.
The top logic is a strip about 12 um tall along the north edge, above the
whole row. Its APB logic and load-sample registers sit near the middle,
and the move hub sits above the rebalancer.

Outline
~~~~~~~

Four slices and the rebalancer take 4 x 72 + 54 = 342 um of the 370 um
width. The remaining 28 um hold the four channels between partitions and the
two side margins, about 5 um each, within the 12 um allowed for channels. The
height is the partitions' 230 um, a channel of about 5 um and the 12 um
strip. The strip has room for the top's 25,000 cells, which need about
2,630 um2 at 0.105 um2 per cell, or 59% of the strip.

The partition outlines are sized for the final netlist at its utilization
target, with the hold cells on the SRAM inputs (finding DR-12).
Utilization is the area of standard cells (buffers, clock tree and taps
included, fill and decap excluded) and macros, divided by the core area less
any keep-out.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Slice
     - Rebalancer
   * - cells, from the requirements
     - 54,000
     - 35,000
   * - final revision, 8% more lane logic
     - 58,300
     - 35,000
   * - hold cells on SRAM inputs
     - about 4,000
     - about 450
   * - cell area
     - 6,540 um2 at 0.105 um2 per cell
     - 5,310 um2, with the 6,100 accumulator flops at 0.365 um2
   * - macro area
     - 3,840 um2
     - 2,110 um2
   * - utilization target
     - 63%
     - 64%
   * - area needed
     - 16,480 um2
     - 11,590 um2 and the 900 um2 keep-out
   * - outline
     - 72 x 230 um, 62.7%
     - 54 x 230 um, 64.3%

The accumulator bank is counted at the scan flop's area because it is a
dense block of registers that the average cell size does not represent. On
the same basis the base slice comes out at about 60%, three points below the
final rather than the five that the requirements expect. Trial synthesis of
both revisions replaces these estimates, and the outline is frozen with the
RTL.

Outline from trial synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate columns are from this plan. The measured cell counts come from
the first synthesis of both revisions (the run record 'First synthesis').
Trial synthesis gave a quarter of the estimated cells, so the outlines were
derived again from the measured counts, with room for hold buffers on every
SRAM input, and frozen with the RTL. The first routed layouts then showed
that the final slice needed fewer hold buffers than that room allowed
(61.0%) and that the rebalancer grew more in layout than its outline allowed
(65.8%). The partition widths were therefore derived once more from the
routed cell areas (the run record 'Outlines for the utilization targets').
Release 1.2 then left out the hold cells that the router had padded onto
paths which already met hold, and each partition held about 1% less cell
area than its outline was sized for. Release 1.3 sizes the widths a third
time, from release 1.2's routed final netlists. The utilization is that of
the routed layout after its ECO stage, with spares, counted as the spare
cell check counts it (cells, spares, taps and macros, with decap and fill
left out).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, final, estimate
     - Cells, base, measured
     - Cells, final, measured
     - Outline, estimate
     - Die
     - Core
     - Utilization, final, target
     - Utilization, final, measured
   * - slice
     - 58,300
     - 13,395
     - 15,955
     - 72 x 230 um
     - 55.728 x 206.28 um
     - 54.864 x 205.2 um
     - 63%
     - 62.83% (base 60.14%)
   * - rebalancer
     - 35,000
     - 25,308
     - 25,308
     - 54 x 230 um
     - 66.096 x 206.28 um
     - 65.232 x 205.2 um, less the keep-out
     - 64%
     - 64.07%
   * - top logic
     - 25,000
     - 7,977
     - 7,977
     - 370 x 12 um strip
     - 12.6 um strip and an eight-row port band
     - not applicable
     - not applicable
     - not applicable
   * - engine
     - 293,200
     - 86,865 at all levels
     - 97,105 at all levels
     - 370 x 247 um
     - 335.664 x 223.776 um
     - 331.776 x 222.156 um
     - not applicable
     - not applicable

A partition's core lies 0.432 um inside its die at the sides and 0.54 um at
the top and bottom, and both partitions keep the 206.28 um height. Counted
as the spare cell check counts it, release 1.2's final slice held 62.49% of
its 55.296 x 205.2 um core, or 7,091 um2 of cells, spares, taps and SRAMs.
At 63% that needs 11,255 um2, or 54.85 um of core, and the next width on
the 0.432 um grid is 54.864 um, which gives 62.98%. One step narrower would
give 63.48%, at the edge of the half-point band. Release 1.2's rebalancer
held 62.85% of its 12,752 um2 (the core less the 900 um2 keep-out), or
8,014 um2. At 64% that needs 12,522 um2 and the keep-out, or 65.41 um of
core. 65.232 um gives 64.19% and 65.664 um gives 63.74%, so the rebalancer's
core is 65.232 um. Four steps would give 64.65%, over the band. One step is
about 0.49 points of the slice and 0.44 of the rebalancer, which is why the
count must include the taps, which take about half a point at each level.

The base slice reaches about 60%, three points below the final rather than
the five that the requirements expect, because the final revision adds 19%
to the slice's cells but the SRAMs, which it leaves alone, take more than
half of the area.

Port buffer band
~~~~~~~~~~~~~~~~

Every engine port that switches drives or is driven by a buffer of the
engine's own, so the lane ports cannot run straight to the slice pins above
them. Their 2,912 buffers stand in a band of rows between the south edge and
the partition row, each under its port. A ``BUFx3`` takes 0.087 um2, so a
slice's 728 buffers need 63.7 um2, which is four rows of the slice's 58.3 um
width when packed full. Because every buffer has a wire down to its port and
one up to its slice pin, the band is planned at half that density, which
gives eight rows (2.16 um). With a margin of 0.54 um below the band and the
partitions' 1.08 um halo above it, the partition row starts at 3.78 um
instead of 2.16 um.

The north strip, which carries all the wiring between the partitions'
north pins, cannot give up those 1.62 um: at 10.3 um its tightest part
needed 136% of the tracks that detailed routing can fill, and nets were
detoured through the band. The four channels therefore grew from 7.78 to
8.64 um, and at 1.5:1 the outline became 335.7 x 223.8 um, with a strip
12.6 um tall. The pins keep their order and sides. The other ports have
their buffers in the north strip (finding DR-14).

A channel must be a whole number of 0.432 um, which is a multiple of the M3
and M5 pitches on which the slices' pins lie and of the 0.054 um site. The
engine's outline, its 1.728 um west margin and the rebalancer's west edge at
133.92 um stay fixed whenever the partitions are resized. The monitor
window's via stacks sit in the gaps of the engine's M7 straps over the
rebalancer's M5 pairs, which repeat every 2.7 um from those two edges, and a
shift that is not a multiple of 10.8 um would move a pair into a gap or
across the window's edge. Each channel west of the rebalancer therefore
grows by the width its slice gives up, and the width freed east of the
rebalancer goes to the two eastern channels and the east margin, placed so
that every partition keeps its west edge:

.. list-table::
   :header-rows: 1

   * - Partition
     - West edge, um
     - Width, um
     - Channel to the east, um
   * - ``u_slice0``
     - 1.728
     - 55.728
     - 10.368
   * - ``u_slice1``
     - 67.824
     - 55.728
     - 10.368
   * - ``u_rebalancer``
     - 133.920
     - 66.096
     - 11.232
   * - ``u_slice2``
     - 211.248
     - 55.728
     - 10.368
   * - ``u_slice3``
     - 277.344
     - 55.728
     - east margin 2.592

Every channel stays under the 12 um limit. The engine's ports are the chip's
interface and keep their places of release 1.2
(``flow/engine_ports.txt``). A slice's south pins spread over a row 0.432 um
shorter than before, so a lane port may sit up to 0.432 um off its slice
pin, and its buffer in the port band takes up the offset. The keep-out stays
18.912 um from the rebalancer's west edge.

Thermal monitor keep-out
~~~~~~~~~~~~~~~~~~~~~~~~

The quadrant's process and thermal monitor needs a 30 x 30 um keep-out
centred at half the engine's width and a third of its height. On the
frozen 335.664 x 223.776 um outline that is from (152.832, 59.592) to
(182.832, 89.592) um from the engine's south-west corner. It lies inside
the rebalancer, 18.912 um from its west edge. The rebalancer
carries it as a placement blockage and as a routing blockage on M1 to M4,
with the M1 and M2 rails cut at its edge. Routing on M5 and above may cross
it, except over the monitor's access window (section "The monitor's
access").

Macro placement
~~~~~~~~~~~~~~~

Unmirrored, the macros have their signal pins on the west side, on M4. In
each slice, lane 0's six 128x64 macros stand in a column on the west edge,
mirrored so that their pins face east. Lane 1's stand in a column on the east
edge, unmirrored, with their pins facing west. In each column the two
descriptor macros are at the south end, next to the request registers, and
the four bucket macros are above them. The two activity macros stand back to
back in the middle near the north edge, lane 0's facing west and lane 1's
facing east, close to the control bus and status registers.

In the rebalancer the three macros sit in its north half, clear of the
keep-out. The two shadow-map macros stand in a column on the west edge with
their pins facing east, and the member-state macro stands on the east edge
with its pins facing west. The north-edge ports enter between the two
columns.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Placement
   * - ``lk*_req_*``, ``lk*_rsp_*``
     - south
     - under their slice and lane, ``lk00_*`` to ``lk31_*`` from west
       to east, on M5
   * - ``ld_*``, ``apb_*``
     - north
     - near the middle, above the top's APB logic and load registers
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``test_mode``, ``scan_en``
     - north
     - near the middle
   * - ``scan_in``, ``scan_out``
     - north
     - above the partition or strip region whose chains they serve

The 2,912 lookup pins are 728 per slice, about one pin for every second M5
track across a slice's 72 um. In the slice, ``lk0_*`` take the west half of
the south edge and ``lk1_*`` the east half. The control bus, status return,
clock and reset pins take the middle of the north edge, with the scan pins
towards its ends. The
same slice serves all four places, so a centred hub reaches the control pins
of slice 0 and slice 3 over about 145 um across and 11 um up, within the
170 um limit. The rebalancer has all its pins on its north edge.

Power
-----

Each level has a separate grid, and the supplies are VDD and VSS.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Connection
   * - slice, rebalancer
     - M1 and M2 rails, M5 and M6 straps, with M5 reaching the macros' M4
       supply pins
     - supply pins on the M6 straps
   * - engine
     - rails and M5 and M6 straps in the strip, M7 straps joining the
       partitions' M6 pins, M8 and M9 straps above
     - fed at strap points under each bump pad, with each rail's bumps 40 um
       apart

The static IR drop limit of 3% per rail is divided between the levels,
because a cell in a partition sees the engine grid's drop at the partition's
pins plus the partition's own. It is split as 0.8% inside each partition and
2.2% in the top, which at 0.63 V is 5.0 mV and 13.9 mV. The top gets the
larger share because its M8 and M9 straps carry no signals and its bump feed
can be chosen, while a partition's M5 and M6 straps take tracks from its
signal routing (finding DR-13). The analysis takes 2.5 mW for each two-port
macro and 3 mW for each 256x64, that is 35 mW of macros per slice and 9 mW
in the rebalancer, and the standard cells' power from the activity of the
sustained lookup workload.

Spare cells
-----------

Every level carries groups of spare cells in both revisions, so that a late
functional change can be made in the metal layers alone. Spare cells are the
one kind of cell in the design that serves no function of the RTL. They
serve later changes, drive nothing and are left out of every functional
comparison.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - In a group
     - Output with inputs low
   * - ``spare_gNN_inv_0``, ``_1``
     - ``INVx1``
     - 2
     - 1
   * - ``spare_gNN_buf_0``, ``_1``
     - ``BUFx2``
     - 2
     - 0
   * - ``spare_gNN_nand2_0``, ``_1``
     - ``NAND2xp5``
     - 2
     - 1
   * - ``spare_gNN_nor2_0``, ``_1``
     - ``NOR2xp33``
     - 2
     - 1
   * - ``spare_gNN_aoi22_0``
     - ``AOI22xp5``
     - 1
     - 1
   * - ``spare_gNN_oai22_0``
     - ``OAI22xp5``
     - 1
     - 1
   * - ``spare_gNN_xor2_0``
     - ``XOR2xp5``
     - 1
     - 0
   * - ``spare_gNN_mux_0``
     - ``AO22x1``, a multiplexer with its selects on ``A2`` and ``B2``
     - 1
     - 0
   * - ``spare_gNN_dff_0``, ``_1``
     - ``SDFHx1``, LVT
     - 2
     - ``QN`` 1 from the first clock edge
   * - ``spare_gNN_icg_0``
     - ``ICGx1``, LVT
     - 1
     - ``GCLK`` 0
   * - ``spare_gNN_tie_0``
     - ``TIELOx1``, LVT, on net ``spare_gNN_lo``
     - 1
     - 0

NN is the group's number within its level. A group takes 1.94 um2 on two
rows, the flops and the clock gate on the lower row and the gates and the
tie cell on the upper. The gates are in the threshold flavour that most of
the level's logic uses, which is RVT in the slice and the top and LVT in
the rebalancer. The flops and the clock gate are LVT like every register
and clock cell of the design, so that a spare flop brought into use times
like its neighbours.

Every input other than a clock is tied low through the group's one tie
cell, so each output is steady, and every output is left open. The clock
pins of the flops and the clock gate are connected to the level's ``clk``
net before the clock tree is built, so the tree builder clocks them from a
leaf of their own neighbourhood (finding S2). A change that uses a spare flop
then needs no new clock wiring, and the sign-off constraint check finds no
unclocked register pin. A tie would leave the pins unclocked. Joined to
the nearest existing leaf after the tree was built instead, the spares in
the engine's channels and port band hung up to 200 um of wire on the north
strip's leaves, because the engine's registers all lie in the strip, and the
engine lost 70 ps of setup.

Groups are planned from the floorplan's rows by ``scripts/spare_plan.py``
so that no row site lies more than 40 um (Manhattan) from the centre of the
nearest group. The plan covers every site within 38.5 um, leaving 1.5 um for
the shift from the planned centre to a place with two free rows. It is a
greedy cover that is then reduced one group at a time while the others can
be moved to cover again. A lower bound on the count comes from sites that
lie pairwise more than 80 um apart, since no group reaches two of them.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Lower bound
     - Farthest site
     - Spare cells
     - Spare area
   * - slice
     - 6
     - 5
     - 38.3 um
     - 96
     - 11.6 um2
   * - rebalancer
     - 8
     - 6
     - 38.7 um
     - 128
     - 15.5 um2
   * - engine, own rows
     - 23
     - 18
     - 39.4 um
     - 368
     - 44.6 um2

The spares are placed after global placement and fixed there, so that
legalization, the clock tree, repair and the ECO stage move the other cells
around them. They are placed after the scan chains are stitched and their
scan inputs are tied, so no chain takes a spare flop. The gates, the tie
cells and the tie nets are marked ``dont_touch``, which keeps them out of
every repair and resizing step. The flops and the clock gate are left free
of it, because a tree builder stops on a register that it may not touch
(finding S2). No repair step changes them, because they start and end no
timing path.
Synthesis never sees the spares, because they are added in layout.

The spares count in utilization. At 2% of the instances and in drive
strengths of x2, spares would take the rebalancer from 63.9% to about
64.8% and the final slice from 63.4% to about 64.1%, and the die-area
goals leave no room to widen either outline (finding S3). The small cells
above add 0.11 points to the slice and 0.12 to the rebalancer. The final
slice stays within half a point of its target. The rebalancer does not by
0.01 points, because its layout with the monitor window holds 1% less cell
area than release 1.0's (5,974 um2 against 6,036 um2, fewer repair
buffers), and it is listed as a miss.

.. list-table::
   :header-rows: 1

   * - Level
     - Target
     - Without spares
     - With spares
   * - slice, final
     - 63%
     - 63.08%
     - 63.19%
   * - slice, base
     - not applicable
     - 59.69%
     - 59.79%
   * - rebalancer
     - 64%
     - 63.37%
     - 63.49%, 0.01 points under the bound

These are the routed layouts after the ECO stage, counted as the floorplan
check counts them. To use a spare, disconnect its input from the tie net,
connect it to the new logic and route the changed nets again. The own spare
check (``make check-spares``, in CI) reads each routed level's DEF and
netlist and fails on a group without its mix, a spare that is not fixed, a
row site over 40 um from a group, a spare input off its tie net, a loaded
spare output, a spare flop or clock gate off the clock tree or on a scan
chain, a spare whose cell differs between DEF and netlist, and a
utilization outside its bounds. Each group's tie cell drives 34 input
pins. Neither Liberty nor the SDC limits fanout, and the tie net carries no
timing, so no electrical limit applies to it.

Release sources of the engine
-----------------------------

The engine is synthesized and laid out from its release sources, a copy of
each revision's RTL and testbench with three patches applied in turn.
``make engine-sources`` writes them to ``build/sources/REVISION``.

* ``eco/metal.patch`` holds the register access rules (see "Access rules"
  in the engine interface) and the REVISION register, with the testbench's
  access checks at the end of ``test=apb_reset``.
* ``eco/core_reset.patch`` holds the resynchronizer of the APB side's core
  reset capture (section 'Crossing resets') and the hub's move-table and
  slice-agreement checks, which start once the hub's own reset has been
  seen and stop in shift. Its testbench change reads CORE_STATE from the
  third ``pclk`` edge after a core reset.
* ``eco/reset_order.patch`` makes the core side take a request after a core
  reset only once it has seen the APB side's hold (section 'Crossing
  resets'), and writes the hub's move-table checks forward from LOCK and
  DECIDE, so that a hub reset within the table ends the check of that move.
  Its testbench change adds the runs ``reset_command`` and ``reset_lock``.

No patch touches a slice or the rebalancer, which are built from
``rtl/`` (and its final revision copy) as before. The unit testbench
``tb/wcmp_apb_reset_tb.sv`` holds one flop's input path back by 50 ps while
``rst_n`` falls near a ``pclk`` edge, which zero-delay simulation of the
whole engine cannot do.

Decoupling capacitance
----------------------

Every level's signed layout holds decap cells (``DECAPx1`` to ``DECAPx10``)
in the rows that the logic leaves free. The kit's decap cells have the
same LEF class as its fillers, and the ECO stage starts by removing fillers,
so decap placed before routing would be gone from every signed layout. Decap
locked in place instead would take the free sites that hold repair needs at
the route and ECO stages (the ECO stage changed 632 cells of the slice in
release 1.0) (finding S1). Decap is therefore placed at the end of the ECO
stage, after the last step that places or removes cells and after its
detailed routing, and fillers take the gaps of fewer than four sites that
remain.

Decap goes first into the free gaps beside the clock tree's leaf buffers
and clock gates (within 2 um along the row and two rows above and below),
which switch every cycle, and within 3 um of each SRAM, whose supply pins
draw the largest current steps. It then fills every other gap of four sites
or more, widest cell first. Each level gets all its free rows, because no
later step needs free sites, a metal-only change takes its cells from the
spares, and the space would otherwise hold fillers. The kit's views give no
decap capacitance and no decap leakage, so the power figures leave out the
decap's gate leakage.

.. list-table::
   :header-rows: 1

   * - Level
     - Decap cells
     - Decap area
     - Cells beside clock cells and SRAMs
   * - slice, base
     - 15,233
     - 3,232.1 um2
     - 8,029
   * - slice, final
     - 14,615
     - 2,808.5 um2
     - 6,000
   * - rebalancer
     - 20,611
     - 3,914.4 um2
     - 6,333
   * - engine, own rows, base
     - 31,113
     - 8,519.0 um2
     - 2,430
   * - engine, own rows, final
     - 31,325
     - 8,560.2 um2
     - 2,627

The figures are from the ECO stage of the layouts signed off as release
1.1. The engine's own rows are mostly the channels between partitions,
where the top has few cells, so it holds the most decap and the least of it
beside clock cells. In the engine the partitions are not SRAMs, so its first
pass places decap beside clock cells alone.

The cells have only supply pins and lie inside the cell rows, under no
signal wire below M2, so they add no routing. Because decap comes after the
ECO stage's detailed routing, the router's own DRC does not see it. The
sign-off's routing, DRC and LVS checks read the layout with decap in it.

The monitor's access
--------------------

The quadrant's process and thermal monitor sits in the 30 x 30 um keep-out
inside the rebalancer, where M1 to M4 are free. The chip connects it without
any change to the engine's layout. Its signals are routed by the chip above
the engine's own routing and dropped into the keep-out by via stacks from M8
to M4, through a window in which no level of the engine has a signal or
clock wire on M5, M6 or M7. The monitor takes its supply from the engine's
VDD and VSS straps that cross the window.

.. list-table::
   :header-rows: 1

   * - Window
     - Lower left, um
     - Upper right, um
     - Blocked for signals on
   * - engine
     - (168.700, 64.761)
     - (170.856, 65.490)
     - M5, M6, M7
   * - rebalancer
     - (34.780, 60.981)
     - (36.936, 61.710)
     - M5, M6

The window is 2.156 x 0.729 um and lies 15.868 um east and 5.169 um north of
the keep-out's south-west corner. It is made of routing obstructions that the
floorplan stage of each level creates after pdngen, so every strap that
crosses it stays. The rebalancer blocks its own routing layers (M5 and M6)
and the engine blocks M5 to M7.

Via stacks and straps
~~~~~~~~~~~~~~~~~~~~~

A stack lands on M8, M7, M6 and M5 and ends on M4 in the keep-out. It must
stand where the straps of all four layers leave room for its landings. The
figures come from the ASAP7 technology LEF.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps near the window
     - Room for a landing
   * - M8, horizontal
     - 1.7 um wide, one every 2.7 um, 1.0 um apart (engine)
     - the 1.0 um gap less 0.04 um spacing and half the 0.04 um landing on
       each side, 0.88 um
   * - M7, vertical
     - 0.544 um wide, one every 1.35 um, 0.806 um apart (engine)
     - the 0.806 um gap less 0.072 um wide-metal spacing and half the
       0.032 um landing on each side, 0.630 um
   * - M6, horizontal
     - pairs of 0.288 um straps 0.096 um apart, one pair every 2.7 um
       (rebalancer)
     - the 2.028 um gap less 0.088 um on each side
   * - M5, vertical
     - pairs of 0.12 um straps 0.072 um apart, one pair every 2.7 um
       (rebalancer)
     - the 2.388 um gap less 0.084 um on each side

Each of the 16 signals comes down its own M9 track, 0.08 um apart, and
drops through its own stack. Neighbouring stacks cannot stand side by
side. Their M8 landings (0.054 um wide) would leave 0.026 um between them,
where M8 needs 0.04 um, and their V8 cuts need 0.097 um from centre to
centre. Stacks on neighbouring tracks therefore alternate between two rows
0.16 um apart, so each row uses every second track.

In x, the M7 straps decide. Each M7 gap leaves 0.630 um for landings, which
holds eight M9 tracks. The rebalancer's M5 pairs lie under every second M7
strap (the VDD ones), so they take no further room. Two M7 gaps hold the
16 stacks. The window spans the two gaps either side of the M7 VDD strap at
x = 169.506 to 170.050 um, from the M7 VSS strap that ends at 168.700 um to
the one that starts at 170.856 um, which is 2.156 um.

In y, the M6 and M8 straps decide. Both repeat every 2.7 um, and only one
band in each period is free on both layers: from the top of an M6 strap pair
to the bottom of the next M8 strap, 0.729 um. With the spacings above, 0.581
um of it takes landings, room for up to four rows 0.16 um apart. The window
is that band above the M6 pair at y = 64.089 to 64.761 um.

Inside the window, the rebalancer's M5 VSS strap (x = 169.692 to
169.812 um) and VDD strap (169.884 to 170.004 um) and the engine's M7 VDD
strap (169.506 to 170.050 um) cross it. No M6 or M8 strap does. The window
is 1.57 um2 against the keep-out's 900 um2, and holds the 16 stacks. Their two rows and the three jog tracks take y =
64.82 to 65.37 um, so the window is 0.18 um taller than they need, because
it takes the whole band that the M6 and M8 straps leave open.

Place
~~~~~

The window's place in x follows from the chip's route to it. The engine's
M8 straps are 1.7 um wide and 1.0 um apart, and M8 needs 1.0 um beside a
shape 1 um wide or more over a run of 1.8 um or more. No M8 wire can
therefore run between the straps. A landing shorter than 1.8 um needs only
0.04 um. So the chip must reach the window on M9. Over the keep-out, the M9
gap between the VSS bump straps at x = 160 um and the VDD bump straps at
x = 180 um runs from 167.4 to 172.6 um. The 2 um straps need 1.0 um too, so
a wire from the south edge can run between 168.42 and 171.58 um. Only the
two M7 gaps of the window lie inside that range. The M7 gaps to either side
would need an M8 jog from every wire.

The south edge is the nearest, 64.761 um from the window (the north edge is
158.286 um away, the west and east edges 168.700 um and 164.808 um). On the
way the wires pass the bump pads at y = 22 to 38 um, where the free range
narrows to 169.02 to 170.98 um, and run beside the pads at y = 62 to 78 um
for the last 2.8 um. That leaves 24 free tracks. Thirteen of the 16 stack
tracks lie in that range. The other three (x = 168.836 to 168.996 um) are
reached from free tracks over the M7 VDD strap by M8 landings shorter than
1.8 um. All three jogs cross 168.996 to 169.476 um, so each takes an M8
track of its own above the two rows of direct stacks, at y = 65.169,
65.249 and 65.329 um.

In y, the keep-out holds ten bands like the window's. The rebalancer's
routing over each band is about the same, as the table shows for its base
revision after the ECO stage of release 1.0, so the choice among them rests
on the layouts that each gives (section "Layout").

.. list-table::
   :header-rows: 1

   * - Band, engine y in um
     - Rebalancer nets with M5 wires in the window
     - With M6 wires in the window
   * - 62.061 to 62.790
     - 23
     - 6
   * - 64.761 to 65.490
     - 22
     - 7
   * - 67.461 to 68.190
     - 22
     - 4
   * - 70.161 to 70.890
     - 21
     - 6
   * - 72.861 to 73.590
     - 22
     - 4
   * - 75.561 to 76.290
     - 22
     - 6
   * - 78.261 to 78.990
     - 23
     - 4
   * - 80.961 to 81.690
     - 23
     - 4
   * - 83.661 to 84.390
     - 23
     - 1
   * - 86.361 to 87.090
     - 24
     - 7

A window as wide as the keep-out would cut every north-south route of the
rebalancer over it on M5, its one vertical layer above M4, and move all of
its 442 nets on M5 there into the strips beside the keep-out. The window
cuts 45 M5 tracks for 0.729 um and 11 M6 tracks for 2.156 um. The rest of
the keep-out stays open to the rebalancer's routes on M5 and M6.

Layout
~~~~~~

The band at 64.761 um was chosen from layouts of the base revision with
the window in each of the ten bands (run record 'Monitor window'). It left
the engine the most setup slack after the ECO stage, and its hand-off models
keep every port within its budget in both revisions, where the band at
62.061 um put the lane results' clock-to-output 8.3 ps past the budget.
At global route the window costs the rebalancer nothing that the router
reports: its tightest area goes from 118% to 117% of what detailed routing
can fill, the share of the die above 100% from 2.5% to 2.3%, and neither
has overflow. The slack of the signed layouts is in the run record
'Release 1.1'.

Abstract
~~~~~~~~

The engine's LEF abstract obstructs M1 to M7 over the whole outline but
the keep-out below M5 and the window on M5 to M7. Inside the window it shows
the rebalancer's two M5 straps as VDD and VSS pin shapes, where the monitor
takes its supply, and the engine's M7 strap as an obstruction, so the chip's
router cannot drop a signal onto either (finding S4). It obstructs M8 and M9
only on the engine's straps and bump pads. The view check
(``make check-views``) reads the window, its straps and the free M8 and M9
tracks back from every abstract against the routed layout, and fails on a
difference.

Chip route
~~~~~~~~~~

The chip reaches the window on M9 from the engine's south edge, between the
bump strap groups of the two columns that cross the keep-out. M8 cannot
carry the route, because its straps leave no room for a run beside them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Where the chip's wires run
     - Free tracks
   * - M9, vertical
     - x = 167.4 to 172.6 um between the bump strap groups, 168.0 to
       172.0 um past the bump pads at y = 22 to 38 um and beside those at
       y = 62 to 78 um
     - 40 between the bump strap groups, 24 from the south edge to the
       window
   * - M8, horizontal
     - only in landings shorter than 1.8 um, in the 1.0 um gap from
       y = 64.49 to 65.49 um over the window
     - 11 for a landing, none for a longer run

The tracks are counted on the 0.08 um M9 and M8 grids of the engine's
layout, with 0.04 um to narrow shapes and 1.0 um to shapes 1 um wide or
more beside a run of 1.8 um or more. ``scripts/check_views.py`` counts them
again from the LEF abstract in every hand-off and checks them against the
layout's straps.

Scan and test
-------------

Every register is a scan flop except the synchronizer first stages and the
two asynchronously asserted stages of each reset synchronizer, for which the
kit has no scan cell. The spare flops (section "Spare cells") are scan
flops on no chain, with their scan inputs tied. None of these is on a chain,
and a chain never ends on a synchronizer's first stage. Chains are kept per clock domain, are at most
200 flops long and are stitched by location after global placement. The
engine has 126 chains, numbered as the Engine interface lists them in
section "Test ports". That bounds each level's flop count, which trial
synthesis must confirm:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops at most
   * - slice
     - 16
     - 3,200
   * - rebalancer
     - 40
     - 8,000
   * - top, ``clk``
     - 12
     - 2,400
   * - top, ``pclk``
     - 2
     - 400

``scan_en`` is distributed on a buffer tree. Clock gates take ``test_mode``
on their test enable. The SRAM write enables are held off while ``scan_en``
is high, so shifting does not disturb the tables.

Revisions
---------

Two revisions are built from one floorplan. The base has the plain hash. The
final orders address and port fields before the hash for groups with the
symmetric bit set. The final revision is the base RTL with a patch in
``eco/`` that make applies to a copy. It reuses the base outlines, pin
placement and macro placement as written files, keeps the same latency, and
is synthesized, placed and routed again separately. Its sign-off
configuration compares it with the base database under ``[frozen]`` (pins,
pin order and outline), and a project script reports the pins and macros
that moved between the two, which must be none.

Protocol model checking
-----------------------

The move protocol is checked with two small Murphi models before its RTL is
written. One model holds the messages between the hub and the slices, and it
treats a message that a state does not expect as an error. The other follows
one lane's pipeline cycle by cycle with its tables, the veto window, the
late lookups and the bus hold. They check ownership, data, order and
deadlock, and ``make model`` runs them outside CI. Their findings, what they
leave out and the choices made in writing them are in the Move protocol
models document.

Targets
-------

The targets come from the requirements and apply at SS and FF in ``func``
and ``shift``. The plan column gives this plan's estimates. The measured
column names the run that measured each figure.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Plan
     - Measured (run)
   * - core clock
     - 1.49 GHz (0.671 ns)
     - about 540 ps of logic per stage
     - open
   * - APB and scan shift clocks
     - 100 MHz
     -
     - open
   * - clock uncertainty
     - 20 ps setup, 8 ps hold
     -
     - open
   * - lookup request input delay
     - 235 ps
     - 416 ps left
     - open
   * - load sample input delay
     - 370 ps
     - 281 ps left
     - open
   * - result output delay
     - 270 ps
     - 381 ps left
     - open
   * - APB input and output delay
     - 4 ns
     -
     - open
   * - lookup rate per slice
     - at least 2.98 G/s
     - 2.981 G/s, two lookups a cycle
     - open
   * - lookup latency
     - at most 12 cycles
     - 9 cycles
     - open
   * - LOCK to table write
     - at most 10 cycles
     - 7 cycles
     - open
   * - SLVT cells
     - at most 25%
     -
     - open
   * - slice utilization, final
     - 63%
     - 62.7%, estimate
     - open
   * - slice utilization, base
     - about five points below the final
     - 60%, estimate
     - open
   * - rebalancer utilization
     - 64%
     - 64.3%, estimate
     - open
   * - top channels
     - at most 12 um
     - about 5 um
     - open
   * - routing layers
     - partitions to M6, top to M7
     - as planned
     - open
   * - static IR drop
     - 3% per rail, 0.8% per partition and 2.2% in the top
     - as planned
     - open
