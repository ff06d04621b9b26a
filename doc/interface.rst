Engine interface
================

This page gives what you see at the ports and registers of the engine
(``wcmp_engine``) and of its two hardened partitions (``wcmp_slice``,
``wcmp_rebalancer``). It is complete enough to verify the engine from its
ports. Names and widths come from the package ``wcmp_pkg``.

Clocks and resets
-----------------

=========== ========= ============================================================
Port        Direction Meaning
=========== ========= ============================================================
``clk``     in        core clock, 0.671 ns in functional mode, 10 ns in scan shift
``rst_n``   in        core reset, active low, asserted asynchronously
``pclk``    in        APB clock, 10 ns, asynchronous to ``clk``
``presetn`` in        APB reset, active low, asserted asynchronously
=========== ========= ============================================================

The two clocks may run at any ratio at which the ``clk`` period is no longer
than the ``pclk`` period.

Edge 1 of a reset release is the first rising edge of the domain's clock at
which its reset input is high.

Core reset alone
  Lookup and load sample requests sampled from the first ``clk`` edge after
  ``rst_n`` falls to edge 7 of the release are dropped and never answered,
  and those sampled at edge 8 or later are served. A lookup sampled before
  the fall may still be answered, correctly, until the logic takes its reset
  values at the sixth ``clk`` edge after the fall, or at the seventh when the
  assertion is resolved late. From then on ``lkSL_rsp_valid`` is low until
  the results of the first requests served after the release.
  The APB side captures a core reset asynchronously, however short the
  pulse, and sees it from the third ``pclk`` edge after ``rst_n`` falls.
  From then until the core reset releases, an APB access to a core register
  completes at once with ``apb_pslverr`` set. A core-register access whose
  setup phase is sampled at the first or second ``pclk`` edge after the fall
  ends with ``apb_pslverr`` after up to two wait states, and a read of
  CORE_STATE there may still show the core ready. An access that was waiting
  for the core when ``rst_n`` fell ends with ``apb_pslverr``, unless the
  core had answered it before the fall, when it may end without an error and
  with the core's answer. An access that ends with ``apb_pslverr`` because
  of a core reset, including one whose setup phase is sampled at the first
  or second ``pclk`` edge after the fall, is never carried out after the
  core reset. It may have taken effect in the core only if the core took it
  before its logic took its reset values. A register write then stands
  until the reset clears the register, and an operation runs with the
  operands that software had written and may be cut by the reset.
  A move cut by a core reset leaves every copy with the old member or every
  copy with the new one.
  The core configuration registers, the live mask, the counters and the move
  state return to their reset values. After the release the rebalancer
  clears its member state, and core-register accesses keep ending with
  ``apb_pslverr`` until that is done and CORE_STATE[1] (core ready) is set. SRAM contents survive a reset, except
  that the activity words read as zero (all stale) and the rebalancer clears
  its member state, group ranges included. Software must therefore write the
  descriptors, live mask and weights again after a core reset. At power-up
  the SRAMs hold no known value, so a group must not be looked up before its
  descriptor and buckets are written.

APB reset alone
  While ``presetn`` is low and for two ``pclk`` edges of its release, every
  APB access completes at once with ``apb_pslverr`` set and changes nothing. An access
  phase whose setup phase fell in that time also ends with ``apb_pslverr``
  and changes nothing. It ends at once, except that an access whose setup
  phase falls on edge 2 of the release is seen as an access phase without a
  setup phase, and ends one ``pclk`` cycle later (one wait state).
  The core keeps looking up with the configuration it holds. An operation
  that the core had accepted still completes in the core; its result is lost.

No transfer that began before either reset is carried out after it. After a
core reset the core takes a crossing request only once the APB side has
shown that it has seen the reset and the request has then been low, so an
access that the APB side started before it saw the reset is not carried out
either. This holds at every clock ratio that the interface allows, also with
``presetn`` asserted during the core reset and with ``pclk`` stopped.

Lookup ports
------------

There are eight lanes, two per slice. ``S`` is the slice (0 to 3) and ``L``
the lane (0 or 1); engine ports are ``lkSL_*``, for example
``lk21_req_key``. A slice has the same ports as ``lk0_*`` and ``lk1_*``.

===================== ========= ===== ===========================================
Port                  Direction Width Meaning
===================== ========= ===== ===========================================
``lkSL_req_valid``    in        1     request present in this cycle
``lkSL_req_key``      in        320   flow key
``lkSL_req_group``    in        8     group
``lkSL_req_tag``      in        12    returned with the result
``lkSL_rsp_valid``    out       1     result present in this cycle
``lkSL_rsp_member``   out       8     chosen member, 0 with status NONE
``lkSL_rsp_tag``      out       12    tag of the request
``lkSL_rsp_status``   out       2     see below
===================== ========= ===== ===========================================

The bus carries valid only: a request is taken in every cycle in which
``req_valid`` is high, and its result appears exactly nine ``clk`` cycles
after the edge that sampled it, in request order. There is no back pressure.

======== ========== ==========================================================
Status   Name       Meaning
======== ========== ==========================================================
0        HIT        the bucket's member is live
1        SUBST      the bucket's member is down, a live member of the word
2        FALLBACK   no live member in the word, the descriptor's fallback
3        NONE       no live member found, or the group's count is zero
======== ========== ==========================================================

Lookup function
~~~~~~~~~~~~~~~

The key holds two endpoints. Bits 127:0 are address A, 255:128 address B,
271:256 port A, 287:272 port B, and 319:288 the protocol and context.

Hash
  ``hash`` is CRC-32 with polynomial 0x04C11DB7 over the 320 key bits, bit 319
  first, with an initial value of zero, no reflection and no final inversion.
  It is linear over GF(2). In the final revision, when the descriptor's
  symmetric bit is set and the pair ``{address A, port A}`` is greater, as an
  unsigned 144-bit number, than ``{address B, port B}``, the two addresses
  and the two ports are swapped before the hash. The base revision ignores
  the symmetric bit.

Descriptor
  The group selects a descriptor of 34 bits: ``base`` (bits 11:0),
  ``count`` (24:12, 0 to 4096), ``fallback`` (32:25) and ``symmetric`` (33).
  A count of zero disables the group, and its lookups return NONE. The
  ranges of two groups must not share a bucket.

Bucket index
  ``offset = (hash[15:0] * count) >> 16`` and ``index = (base + offset) mod
  4096``. The table holds 4,096 buckets of an 8-bit member each, eight
  buckets to a 64-bit word, bucket ``i`` at bits ``8*(i mod 8)+7 : 8*(i mod 8)``
  of word ``i / 8``.

Substitution
  Bucket ``j`` of the word is in range when ``(8*word + j - base) mod 4096 <
  count``. Let ``p = index mod 8`` and ``m`` its member. If ``m`` is live the
  result is ``m`` with HIT. Otherwise positions ``p+1, p+2, ... p+7`` (mod 8)
  are tried in that order, and the first in range whose member is live is
  the result, with SUBST. Failing that, the descriptor's fallback is the
  result with FALLBACK if it is live, else member 0 with NONE.

Live mask
  256 bits, one a member, reset to zero (every member down).

Activity
  Every served lookup of a group with a nonzero count sets the activity bit of
  its bucket ``index`` (the hashed bucket, not the substituted one) in its
  lane's copy. A lookup of a group with count zero sets no bit and vetoes no
  move. An epoch clear makes every word of every copy read as zero.

Load-sample port
----------------

============== ========= ===== ==============================================
Port           Direction Width Meaning
============== ========= ===== ==============================================
``ld_valid``   in        1     sample present in this cycle
``ld_member``  in        8     egress member
``ld_load``    in        16    load of this sample
============== ========= ===== ==============================================

One sample can be taken every cycle. Each adds to its member's accumulator.

APB port
--------

APB3 on ``pclk``: ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
``apb_pslverr``. Byte addresses; accesses are 32 bits wide. Local registers
answer with no wait state. Core registers wait for the core, and the access
ends when the core has finished the operation. An access to an address not
in the table ends at once with ``apb_pslverr`` set.

Access rules
  A write to a read-only register (RO in the table: ID, REVISION,
  CORE_STATE, RESULT_LO, RESULT_HI, MOVE_STATUS, MOVE_COUNT and every word
  of LANE_LOOKUPS and LANE_SUBST) ends at once, with no wait state, with
  ``apb_pslverr`` set and ``apb_prdata`` zero, and changes nothing. It is
  never sent to the core, so it never waits for an operation to finish. A
  read of OP_CMD, which is write-only (WO), ends the same way. Reads of the
  read-only registers, and reads and writes of the read-write registers and
  writes of OP_CMD, are as described above and below.

  Where two rules meet, one outcome holds for every access. An access ends
  with ``apb_pslverr`` and changes nothing when any rule that applies to it
  says so (the APB reset and its release, an access phase with no setup
  phase, an address not in the table, a read-only write, a read of OP_CMD,
  an undefined OP_CMD code, a core register while the core is down or in
  reset). It then ends at once, but for the setup phase on edge 2 of the
  APB reset release, which ends with one wait state as given under "APB
  reset alone". Otherwise it ends as its register's row describes. A local
  read (ID, REVISION, CORE_STATE) ends at once without ``apb_pslverr`` also
  while the core is down or in reset. So a read-only write while the core
  is down, or to a local register, ends at once with ``apb_pslverr`` and
  changes nothing, as does a read of OP_CMD.

  These rules are those of the engine's metal revision 1 (release 1.5 and
  later). Release 1.4 and earlier answer an access to 0x008 with
  ``apb_pslverr``, send read-only writes of core registers and reads of
  OP_CMD to the core, which ends them without an error and without an
  effect, and end writes of ID and CORE_STATE without an error. Software
  tells the two apart by a read of 0x008: it ends without ``apb_pslverr``,
  with 1 in ``[3:0]``, only on metal revision 1.

Registers
~~~~~~~~~

====== ================ ====== ========== ======================================================
Offset Name             Access Domain     Fields
====== ================ ====== ========== ======================================================
0x000  ID               RO     local      0x57434D50
0x004  CORE_STATE       RO     local      [0] core in reset, [1] core ready
0x008  REVISION         RO     local      [3:0] metal revision, 1; [31:4] zero
0x010  CTRL             RW     core       [0] rebalancer enable, reset 0
0x014  EPOCH            RW     core       [31:0] epoch length in ``clk`` cycles, 0 stops the timer, reset 0
0x018  AVG_INTERVAL     RW     core       [23:0] averaging interval in ``clk`` cycles, 0 stops folding, reset 0
0x01C  TOLERANCE        RW     core       [23:0] band tolerance in load units, reset 0
0x020  OP_ADDR          RW     core       [11:0] address of the next operation, reset 0
0x024  OP_DATA0         RW     core       [31:0] first data word, reset 0
0x028  OP_DATA1         RW     core       [31:0] second data word, reset 0
0x02C  OP_CMD           WO     core       [3:0] operation code, starts the operation
0x030  RESULT_LO        RO     core       [31:0] low word of the last read operation, reset 0
0x034  RESULT_HI        RO     core       [31:0] high word of the last read operation, reset 0
0x038  MOVE_STATUS      RO     core       see below, reset 0
0x03C  MOVE_COUNT       RO     core       [15:0] committed moves, [31:16] vetoed moves
0x040  LANE_LOOKUPS     RO     core       eight words, lane ``2*S+L`` at ``0x040 + 4*(2*S+L)``
0x060  LANE_SUBST       RO     core       eight words, results with a status other than HIT
====== ================ ====== ========== ======================================================

Bits outside a register's fields read as zero and are ignored on writes.

Counters wrap, reset to zero, and count from the edge that samples the
request. A read of a counter sees the count of some edge during the access.

MOVE_STATUS describes the last move, from the rebalancer or from software:
[0] committed, [1] vetoed, [2] stale (its candidate was invalidated before
LOCK), [3] a move is in progress, [7:4] cycles from LOCK to the table write
of the last committed move (kept by a vetoed or stale move), [19:8] bucket,
[27:20] new member. While [3] is set, the other fields describe the move in
progress, with [2:0] zero until its decision and [7:4] that of the previous
committed move until this move's table write.

Operations
~~~~~~~~~~

A write to OP_CMD starts one operation with OP_ADDR, OP_DATA0 and OP_DATA1,
and the write ends when the operation has finished in the core.

==== =========== =================================================================
Code Name        Effect
==== =========== =================================================================
0    TABLE_WR    bucket ``OP_ADDR`` gets member ``OP_DATA0[7:0]`` in all eight copies
1    DESC_WR     group ``OP_ADDR[7:0]`` gets descriptor ``{OP_DATA1[1:0], OP_DATA0}``
2    LIVE_WR     live-mask bits ``32*OP_ADDR[2:0]+31 : 32*OP_ADDR[2:0]`` get ``OP_DATA0``
3    WEIGHT_WR   member ``OP_ADDR[7:0]`` gets weight ``OP_DATA0[7:0]``
4    ACT_RD      activity word ``w = OP_ADDR[5:0]``, the OR of all eight copies, into
                 RESULT, with bucket ``64*w+i`` at bit ``i`` and bits 31:0 in RESULT_LO
5    EPOCH_CLR   clears the activity of every copy
6    MOVE        moves bucket ``OP_ADDR`` to member ``OP_DATA0[7:0]`` under the move protocol
7    FILL        buckets ``OP_ADDR`` to ``OP_ADDR + OP_DATA0[12:0] - 1`` (mod 4096) get
                 member ``OP_DATA1[7:0] + (i mod OP_DATA1[15:8])`` (mod 256) for the i-th
                 bucket of the range, one bucket a cycle; a member count of zero acts as one
8    MEMBER_RD   member ``OP_ADDR[7:0]``'s state word from the rebalancer into RESULT
==== =========== =================================================================

Codes 9 to 15 end with ``apb_pslverr``. TABLE_WR, DESC_WR, LIVE_WR and FILL
are copied to the rebalancer; WEIGHT_WR and MEMBER_RD go to the rebalancer
alone.

A MEMBER_RD returns, in RESULT_HI and RESULT_LO, the 64-bit member state
word: [23:0] average load, [31:24] weight, [33:32] band (0 within, 1 over,
2 under), [45:34] base and [58:46] count of the group with the same number.

A software MOVE runs exactly as a rebalancer move from LOCK on, with no
candidate valid bit. MOVE_STATUS tells whether it committed. A committed
software MOVE reaches the rebalancer's shadow map as a table write. Note that a
software MOVE does not apply the rebalancer's rule on substituted flows: a
flow on a down bucket that is substituted onto B is not seen by the veto.
Software must not move a bucket whose word holds an in-range bucket of a
down member.

Move protocol at the ports
--------------------------

A move of bucket B to member N commits if and only if no served lookup hit B since
the last epoch clear (or since the core reset, with no clear since), up to
its commit point. Lookups sampled after the MOVE access ends return N if it
committed, and lookups sampled before its access begins return the old
member. A lookup on B sampled during the access returns the old member if the
move is vetoed. If it commits, every lookup on B during the access returns N,
because any earlier one vetoes it, unless an epoch clear falls within the
access, when lookups on B sampled before the clear may return the old member.
LOCK to table write takes 7 cycles and is read back in MOVE_STATUS.

Epochs and the move phase
~~~~~~~~~~~~~~~~~~~~~~~~~

With EPOCH nonzero the epoch timer alternates two phases of EPOCH cycles
each. An epoch clear starts the gathering phase, in which the activity of a
full epoch builds up and no move may LOCK. The move phase follows, in which
the rebalancer's activity reads and every LOCK, software moves included, are
allowed. The next clear ends it. A MOVE access in a gathering phase waits
for the move phase. The timer starts with a gathering phase when EPOCH is
written with a nonzero value, and every write to EPOCH restarts it. A write
to EPOCH clears no activity. With EPOCH zero the timer is off, no clear
happens but by software, and moves may LOCK at any time. An epoch clear
waits for a move in progress to end.

Requests that meet
------------------

The core runs one operation at a time on its control bus, so table,
descriptor and live-mask writes, fills, activity reads, epoch clears and
moves never overlap, and their order is the order in which the core accepts
them.

================================== ====================================================================
Meeting                            Outcome
================================== ====================================================================
lookup and table write, one bucket A lookup sampled before the access begins sees the old member, one
                                   sampled after it ends sees the new, one sampled during it sees either
lookup and descriptor write        as above, for the descriptor and the group's index
lookup and live-mask write         as above, for the live bits
move and software write            the write clears the candidate valid bit, so a rebalancer move
                                   whose visit began before the write does not LOCK (stale); a
                                   software MOVE and a write are ordered by the APB
rebalancer and software MOVE       a committed software MOVE clears the candidate valid bit at its
                                   decision, so a visit that began before it does not LOCK
software MOVE and substituted flow a lookup whose own member is down and which substitutes onto B
                                   may return either member during the MOVE access
epoch clear and move               the clear waits for the move's decision; a candidate whose visit
                                   began before the clear is stale
activity read and LOCK             ordered on the control bus, order free
two lanes, one bucket              both results follow the same table; both set the activity bit
SRAM read and write, one word      a read in the cycle of a write returns the old word
                                   (read-first, every two-port macro)
two load samples, one member       both add, in order
lookup and epoch clear             a lookup sampled before the clear's access begins counts in the
                                   old epoch, one sampled during it in either, one sampled after it
                                   ends in the new one
================================== ====================================================================

Rebalancer
----------

The rebalancer is on when CTRL[0] is set. It keeps, for every member, a
24-bit accumulator, a 24-bit average, an 8-bit weight and a band.

Samples and averages
  A sample adds ``ld_load`` to its member's accumulator, which saturates at
  2^24 - 1. With AVG_INTERVAL nonzero, at the end of each interval every
  member is folded in order 0 to 255: ``average = (average + accumulator)
  >> 1`` and the accumulator restarts from zero. A sample that arrives during
  the fold walk may count in either interval. A write to AVG_INTERVAL
  restarts the interval count. Samples and folds go on while CTRL[0] is
  clear, and CTRL[0] starts and stops only the group visits.

Bands
  After each fold, with ``W`` and ``L`` the sums of the weights and of the
  averages, both over the members that are live and of nonzero weight,
  member ``m`` with weight ``w`` and average ``a`` is over when
  ``a*W > L*w + tol*W``, under when ``a*W + tol*W < L*w``, and within
  otherwise. A member that is down or of zero weight is within.

Group visit
  After each band walk, one round visits the groups with a nonzero count in
  order 0 to 255, and clearing CTRL[0] ends the round at the next visit. A
  band walk that ends during a round does not restart it, and the next round
  starts from group 0 after group 255.
  A visit first tells the top, which sets the candidate valid bit. Among the
  members that hold a bucket in the group's range, the source is the one
  over its band with the largest ``a/w`` and the target is the live one of
  nonzero weight under its band with the smallest ``a/w``, both compared by
  cross-multiplication, the lower member number winning a tie. With no
  source or no target, or with the source holding one bucket in the range,
  the visit ends. Otherwise the buckets of the source are tried in
  ascending order of their offset from the group's base. A bucket is
  skipped while its word holds an in-range bucket whose member is down. Its activity word is read through the top, and the first
  bucket whose bit is clear in all eight copies is the candidate. The visit
  sends it to the top for a move to the target and ends with the move's
  result: committed, vetoed or stale.
  A visit waits while a fold is due. A fold and its band walk take about
  2,600 ``clk`` cycles, so with AVG_INTERVAL shorter than that a new fold
  is always due when a walk ends and no group is ever visited. A visit takes
  up to about 17 ``clk`` cycles for each bucket of the group's range (69,000
  for 4,096 buckets), and it ends stale when an epoch clear falls between
  its start and its LOCK. So with EPOCH shorter than half a visit no bucket
  of the group is ever moved, and with EPOCH at least a whole visit every
  visit that starts in a gathering phase can LOCK.

Slice partition ports
---------------------

Every slice port is registered inside the slice. Besides ``clk``, ``rst_n``
(synchronous, from a register in the top), ``test_mode``, ``scan_en``,
``scan_in[15:0]``, ``scan_out[15:0]`` and the lane ports ``lk0_*`` and
``lk1_*`` above, a slice has the control bus from the top and its status
return.

================== ========= ===== ===============================================
Port               Direction Width Meaning
================== ========= ===== ===============================================
``ctl_valid``      in        1     an operation in this cycle
``ctl_op``         in        3     TABLE_WR 0, DESC_WR 1, LIVE_WR 2, ACT_RD 3,
                                   EPOCH_CLR 4, LOCK 5, DECIDE 6
``ctl_addr``       in        12    bucket, group, live word or activity word
``ctl_data``       in        34    member, descriptor or live bits; DECIDE: [0] commit
``sts_veto``       out       1     the sticky veto of the current move
``sts_act_valid``  out       1     ``sts_act_data`` holds an activity read
``sts_act_data``   out       64    OR of both lanes' copies of the word
``sts_table_wr``   out       1     the table write of a commit was taken
``sts_lookup``     out       2     one bit a lane: a request was sampled
``sts_subst``      out       2     one bit a lane: a result other than HIT left
================== ========= ===== ===============================================

With the top's control register at edge X, the slice holds an operation at
X+1. A write is taken by its macros at X+2. An activity read is taken by the
activity macros at X+2 and its result is on ``sts_act_*`` at X+3. For LOCK
(T = X) the edges are those of the move table in the plan: compares from
T+1, the veto register final at T+3, DECIDE from the top at T+5, held at
T+6, and the table write taken at T+7, when ``sts_table_wr`` rises.

Rebalancer partition ports
--------------------------

All ports are on the north edge and registered inside the partition. Besides
``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[47:0]`` and
``scan_out[47:0]``:

=================== ========= ===== ==================================================
Port                Direction Width Meaning
=================== ========= ===== ==================================================
``ld_valid``        in        1     load sample, forwarded from the top's registers
``ld_member``       in        8
``ld_load``         in        16
``cfg_valid``       in        1     a copied write or a request
``cfg_op``          in        3     TABLE_WR 0, DESC_WR 1, LIVE_WR 2, WEIGHT_WR 3,
                                    CONFIG_WR 4, MEMBER_RD 5
``cfg_addr``        in        12    as on the slice bus; CONFIG_WR: 0 CTRL,
                                    1 AVG_INTERVAL, 2 TOLERANCE
``cfg_data``        in        34
``rd_valid``        out       1     ``rd_data`` holds a MEMBER_RD result
``rd_data``         out       64    member state word
``ready``           out       1     member state cleared after reset
``visit``           out       1     one cycle: a group visit starts
``act_req``         out       1     held until ``act_valid``: read activity word
``act_word``        out       6
``act_valid``       in        1     one cycle: ``act_data`` holds the word
``act_data``        in        64    OR of all eight copies
``cand_valid``      out       1     held until ``cand_done``: move candidate
``cand_bucket``     out       12
``cand_member``     out       8     target member
``cand_done``       in        1     one cycle: the move has ended
``cand_result``     in        2     0 committed, 1 vetoed, 2 stale
=================== ========= ===== ==================================================

A committed move reaches the rebalancer's shadow map as a TABLE_WR copy
before ``cand_done``. The top clears the candidate valid bit on any table,
descriptor or live-mask write or fill, on an epoch clear and on the decision
of a committed software MOVE, accepted after the cycle in which it sees
``visit``; a write that the top issued before
seeing ``visit`` reaches the rebalancer before its first shadow-map read.

Test ports
----------

=============== ========= ====== ==============================================
Port            Direction Width  Meaning
=============== ========= ====== ==============================================
``test_mode``   in        1      clock gates open, for scan capture and shift
``scan_en``     in        1      shift; SRAM writes are held off
``scan_in``     in        126    chain inputs
``scan_out``    out       126    chain outputs
=============== ========= ====== ==============================================

Chains 0 to 63 are the slices' (16 each, slice 0 first), 64 to 111 the
rebalancer's, 112 to 123 the top's ``clk`` chains and 124 to 125 its ``pclk``
chains. In RTL the scan outputs are tied low; chains are stitched in layout.
In functional use ``test_mode`` and ``scan_en`` are low. SRAM writes are
held off only while ``scan_en`` is high. In capture cycles, and in the cycles
between the end of shift and a core reset reaching the registers, the
scrambled registers can write the SRAMs, so their contents are undefined
after a scan test. Software writes the tables again after the core reset
that must follow a scan test.
