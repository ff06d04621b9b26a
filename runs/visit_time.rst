Group visit time
================

A group visit holds the candidate valid bit from its start to its move's
LOCK, and an epoch clear in between makes the candidate stale. The Engine
interface gave the fold and band walk time as a floor for AVG_INTERVAL but
no time for a visit, so nothing told you how long EPOCH must be for a group
of a given range. The visit is now measured on the engine RTL, and the
section "Group visit" of the Engine interface gives the time per bucket and
the floor for EPOCH that follows from it.

Runs
----

``tb/wcmp_visit_time_tb.sv`` measures it in the simulator::

   make visit-time

Each case resets the core and sets up group 0 with base 0 and a range of
64, 256, 1,024 or 4,096 buckets. Members 1 and 2 are live with weight 1,
and the load samples give member 1 a load of 4,000 and member 2 a load of
100 in alternate cycles, so one fold puts member 1 over its band and
member 2 under it. The bench writes AVG_INTERVAL 400 and then 0, so that
one fold and one round run, with EPOCH 0 and CTRL[0] set. It times the
visit of group 0 from the ``visit`` pulse, which sets the candidate valid
bit, to the LOCK of its move, and checks that the move commits on the
expected bucket. Three layouts of the range place the candidate:

* first: members 1 and 2 alternate, and the candidate is the first bucket.
* last: member 2 holds the range but its last two buckets, which member 1
  holds, and the candidate is the second last bucket.
* active: member 2 holds bucket 0 and member 1 the rest. Lookups before the
  fold set the activity of every bucket of member 1 but the last, which is
  the candidate, so the visit reads every activity word of the range.

Results
-------

Cycles of ``clk`` from the ``visit`` pulse::

   visit: range, layout, cycles from the visit pulse to LOCK and to the first activity read, per bucket
   visit:    64  first      844      835    13.19
   visit:  4096  first    51748    51739    12.63
   visit:    64   last     1093     1084    17.08
   visit:  4096   last    69133    69124    16.88
   visit:    64 active      998      836    15.59
   visit:  4096 active    63053    51740    15.39

======== ================ ================ ================
Range    first            last             active
======== ================ ================ ================
64       844 (13.2)       1,093 (17.1)     998 (15.6)
256      3,268 (12.8)     4,333 (16.9)     3,953 (15.4)
1,024    12,964 (12.7)    17,293 (16.9)    15,773 (15.4)
4,096    51,748 (12.6)    69,133 (16.9)    63,053 (15.4)
======== ================ ================ ================

Cycles per bucket are in parentheses. The time grows linearly with the
range. About 12.6 cycles a bucket go to the first pass, which ranks the
member of every bucket through the member-state macro and a compare. The
last layout also walks the whole range twice more, to count the source's
buckets and to try them, which brings it to about 17 cycles a bucket, the
figure that the interface gives. The active layout skips most of the
counting walk, and its activity reads, one for each 64 buckets, add less
than that saves.

The 1,024-bucket visit of the last layout was then run again with the
epoch timer started by a write of EPOCH just after the ``visit`` pulse. A
write of EPOCH clears neither the activity nor the candidate valid bit, so
the visit begins at the start of a gathering phase:

=========================== ======================================
EPOCH                       Outcome
=========================== ======================================
7,781 (45% of the visit)    stale after 23,377 cycles
12,969 (75% of the visit)   committed, LOCK after 17,293 cycles
18,157 (105% of the visit)  committed, LOCK after 18,188 cycles
=========================== ======================================

At 45% the clear at the end of the first move phase came before the
visit's LOCK. At 105% the visit reached its activity read in the
gathering phase and waited for the move phase. So a visit that starts
early in a gathering phase can move a bucket with EPOCH between half a
visit and a whole one, and the hard floor is half a visit, because the
start and the LOCK must fall between two clears, 2 x EPOCH cycles apart.
With EPOCH at least a whole visit, every visit that starts in a gathering
phase can LOCK. The whole run takes under a second. With the expected
bucket set one too high, the bench was seen to fail.

Not checked
-----------

Only two members hold buckets, and both are over or under their bands. A
member that is within its band, down or of zero weight ranks faster, so
the figures are the longest a bucket takes. Software writes during a
visit, which clear the candidate valid bit, and a fold that falls due
during a visit are not part of the runs. Visits that start in a move
phase, or late in a gathering phase, were not run with a nonzero EPOCH.
The rebalancer and the sequencer are the same in both revisions and in
the metal revision, so the figures hold for all three, but only the base
RTL was simulated, and only in the simulator that runs the other benches,
not in Verilator.
