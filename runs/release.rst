Release runs from a clean checkout
==================================

Release 1.7
-----------

Release 1.7 is commit c1803ab, which holds the sign-off record of its
engine's layouts (``make signoff RECORD=1`` in both revisions at commit
2b56090, run record 'Request order after a core reset'). Its slices and
rebalancer are release 1.4's, with the record of release 1.6. It was cloned
into an empty folder beside the working folder, with an empty build folder
and an empty home folder, and built and signed off by make alone, with the
same commands as release 1.0 (below). Sign-off 1.6d ran on 15 cores and
47 GB. The two compiles of single testbench files timed below, one core
each, ran beside the end of the layouts and the base revision's slice and
rebalancer runs; nothing else of the project ran beside the engine runs.

Wall time
~~~~~~~~~

============================== ======= =======
Step                           Base    Final
============================== ======= =======
layout of every level to GDS   344 s   313 s
slice sign-off                 579 s   715 s
rebalancer sign-off            1075 s  1041 s
engine sign-off                4128 s  4311 s
own scripts, views, the rest   412 s   413 s
whole ``make signoff``         6194 s  6480 s
============================== ======= =======

From the clone to the last view took 13331 s (222 minutes).

The engine's runs took three times as long as release 1.6's because of the
testbench's build. Each engine run built the engine testbench five times
(bench, activity, mutants and the gate-level runs of both netlists), at
most two at once, and each build took 17 to 19 minutes, almost all in one
C++ file, which holds the testbench's main initial block (about 295,000
lines). In release 1.7 the simulator puts that block into the testbench
module's class, in a file that it lists as fast code and that the sign-off
command compiles at ``-O1``: compiled alone with the same command, the file
took 16 min 18 s. In release 1.6 it put the block into the top's class, in
a file listed as slow code, which is compiled without optimization: that
file took 48 s.

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

All six configurations give SIGNOFF PASS at the release bars, with the
``lock`` and ``record`` checks passing at each, and make exits 0 in both
revisions. The excerpts are in ``runs/signoff/``.

============== ========= ========= ======= ============== ================= ======== =========
Configuration  Setup, ps Hold, ps  IR drop Mutants, all   Mutants, control  Power    Die, um2
============== ========= ========= ======= ============== ================= ======== =========
slice          +11.9     +9.1      0.26%   29 of 30       20 of 20          160.5 mW 11,495.6
rebalancer     +17.1     +4.8      0.72%   29 of 30       19 of 20          31.3 mW  13,634.3
engine         +51.7     +7.0      1.44%   27 of 30       19 of 20          679.5 mW 75,113.5
slice-final    +15.5     +7.4      0.25%   29 of 30       20 of 20          162.5 mW 11,495.6
rebalancer-    +17.1     +4.8      0.72%   29 of 30       19 of 20          31.3 mW  13,634.3
final
engine-final   +47.2     +8.3      1.46%   27 of 30       19 of 20          687.4 mW 75,113.5
============== ========= ========= ======= ============== ================= ======== =========

The DEF, netlist and SPEF of every level and revision built from the clean
checkout are byte-identical to those of the record runs, and every figure
equals the record's. The partitions' figures equal release 1.4's.

``make signoff`` ran every own sign-off script in each revision, and every
one passed: the flow and floorplan checks, scan checks and scan shift
simulation, the four-state run, the shadow map's mutants, the spare check,
the view check, the scan description check, flat timing in both modes at
SS, TT and FF, the model check, the engine's hand-off with
``scripts/compare_revisions.py``, the access rule mutants, the core reset
bench with its order set and the hub reset monitor. Each hand-off manifest
names commit c1803ab with a clean working tree and lists nothing missing.
``signoff/pending`` is empty.

Not run
~~~~~~~

The flow's ``make lvs``, which fails as installed. The hold census
(``make hold-cells``), which ``make signoff`` does not run.

Release 1.6
-----------

Release 1.6 is commit 8664435, which holds the sign-off record of its own
layouts (``make signoff RECORD=1`` in both revisions at commit 7f77919, run
record 'Core reset seen from the APB side'). It was cloned into an empty
folder beside the working folder, with an empty build folder and an empty
home folder, and built and signed off by make alone, with the same commands
as release 1.0 (below). Sign-off 1.6d ran on 15 cores and 47 GB, and nothing
else of the project ran beside the sign-off runs.

Wall time
~~~~~~~~~

============================== ======= =======
Step                           Base    Final
============================== ======= =======
layout of every level to GDS   278 s   267 s
slice sign-off                 641 s   680 s
rebalancer sign-off            1114 s  1180 s
engine sign-off                1276 s  1328 s
own scripts, views, the rest   432 s   463 s
whole ``make signoff``         3463 s  3651 s
============================== ======= =======

From the clone to the last view took 7659 s (128 minutes).

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

All six configurations give SIGNOFF PASS at the release bars, with the
``lock`` and ``record`` checks passing at each, and make exits 0 in both
revisions. The excerpts are in ``runs/signoff/``.

============== ========= ========= ======= ============== ================= ======== =========
Configuration  Setup, ps Hold, ps  IR drop Mutants, all   Mutants, control  Power    Die, um2
============== ========= ========= ======= ============== ================= ======== =========
slice          +11.9     +9.1      0.26%   29 of 30       20 of 20          160.5 mW 11,495.6
rebalancer     +17.1     +4.8      0.72%   29 of 30       19 of 20          31.3 mW  13,634.3
engine         +50.3     +8.8      1.44%   28 of 30       19 of 20          679.5 mW 75,113.5
slice-final    +15.5     +7.4      0.25%   29 of 30       20 of 20          162.5 mW 11,495.6
rebalancer-    +17.1     +4.8      0.72%   29 of 30       19 of 20          31.3 mW  13,634.3
final
engine-final   +52.1     +8.1      1.46%   28 of 30       19 of 20          687.5 mW 75,113.5
============== ========= ========= ======= ============== ================= ======== =========

The DEF, netlist and SPEF of every level and revision built from the clean
checkout are byte-identical to those of the record runs, and every figure
equals the record's. The partitions' figures equal release 1.4's.

``make signoff`` ran every own sign-off script in each revision, and every
one passed: the flow and floorplan checks, scan checks and scan shift
simulation, the four-state run, the shadow map's mutants, the spare check,
the view check, the scan description check, flat timing in both modes at
SS, TT and FF, the model check, the engine's hand-off with
``scripts/compare_revisions.py``, the access rule mutants and the core
reset bench. Each hand-off manifest names commit 8664435 with a clean
working tree. ``signoff/pending`` is empty.

Not run
~~~~~~~

The flow's ``make lvs``, which fails as installed.

Release 1.4
-----------

Release 1.4 is commit 49c7341, which holds the sign-off record of its own
layouts (``make signoff RECORD=1`` in both revisions, run record 'Load
sample hold and the engine's setup'). It was cloned into an empty folder
beside the working folder, so that the sign-off command's ``lock`` check
finds the locked limits, with an empty build folder and an empty home
folder, and built and signed off by make alone, with the same commands as
release 1.0 (below). Sign-off 1.6d ran on 15 cores and 47 GB, and nothing
else of the project ran beside the sign-off runs.

Wall time
~~~~~~~~~

============================== ======= =======
Step                           Base    Final
============================== ======= =======
layout of every level to GDS   303 s   297 s
slice sign-off                 648 s   536 s
rebalancer sign-off            1026 s  899 s
engine sign-off                1040 s  919 s
own scripts, views, the rest   341 s   326 s
whole ``make signoff``         3055 s  2680 s
============================== ======= =======

From the clone to the last view took 6335 s (106 minutes).

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

All six configurations give SIGNOFF PASS at the release bars, with the
``lock`` and ``record`` checks passing at each, and make exits 0 in both
revisions. The excerpts are in ``runs/signoff/``.

============== ========= ========= ======= ============== ================= ======== =========
Configuration  Setup, ps Hold, ps  IR drop Mutants, all   Mutants, control  Power    Die, um2
============== ========= ========= ======= ============== ================= ======== =========
slice          +11.9     +9.1      0.26%   29 of 30       20 of 20          160.5 mW 11,495.6
rebalancer     +17.1     +4.8      0.72%   29 of 30       19 of 20          31.3 mW  13,634.3
engine         +38.6     +8.7      1.44%   28 of 30       19 of 20          679.4 mW 75,113.5
slice-final    +15.5     +7.4      0.25%   29 of 30       20 of 20          162.5 mW 11,495.6
rebalancer-    +17.1     +4.8      0.72%   29 of 30       19 of 20          31.3 mW  13,634.3
final
engine-final   +53.7     +9.3      1.46%   28 of 30       19 of 20          687.6 mW 75,113.5
============== ========= ========= ======= ============== ================= ======== =========

Setup is the worst at SS and hold the worst at FF over both modes, as the
sign-off command counts them. The ``record`` check of every run compares
with ``runs/signoff.csv`` of the same commit. The DEF and SPEF of every
level and revision built from the clean checkout are byte-identical to
those of the record runs, and every figure equals the record's. The
partitions' DEF and SPEF are also byte-identical to release 1.3's.

``make signoff`` ran every own sign-off script in each revision, and every
one passed: the flow and floorplan checks, scan checks and scan shift
simulation, the four-state run, the shadow map's mutants with its unit
testbench (13 of 13 caught), the spare check, the view check, the scan
description check, flat timing in both modes at SS, TT and FF, the model
check (largest difference 0.93 ps base, 0.90 ps final) and the engine's
hand-off with ``scripts/compare_revisions.py``,
which found no pin or macro moved at any level. ``signoff/pending`` is
empty.

Not run
~~~~~~~

The flow's ``make lvs``, which fails as installed.

Release 1.3
-----------

Release 1.3 is commit e2a353f, which holds the sign-off record of its own
layouts (``make signoff RECORD=1`` in both revisions). It was cloned into an
empty folder beside the working folder, so that the sign-off command's
``lock`` check finds the locked limits, with an empty build folder and an
empty home folder, and built and signed off by make alone, with the same
commands as release 1.0 (below). Sign-off 1.6d ran on 15 cores and 47 GB,
and nothing else of the project ran beside the sign-off runs.

Wall time
~~~~~~~~~

============================== ======= =======
Step                           Base    Final
============================== ======= =======
layout of every level to GDS   318 s   255 s
slice sign-off                 569 s   570 s
rebalancer sign-off            861 s   1020 s
engine sign-off                992 s   1044 s
own scripts, views, the rest   304 s   354 s
whole ``make signoff``         2726 s  2988 s
============================== ======= =======

From the clone to the last view took 6287 s (105 minutes).

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

All six configurations give SIGNOFF PASS at the release bars, with the
``lock`` and ``record`` checks passing at each, and make exits 0 in both
revisions. The excerpts are in ``runs/signoff/``.

============== ========= ========= ======= ============== ================= ======== =========
Configuration  Setup, ps Hold, ps  IR drop Mutants, all   Mutants, control  Power    Die, um2
============== ========= ========= ======= ============== ================= ======== =========
slice          +11.9     +9.1      0.26%   29 of 30       20 of 20          160.5 mW 11,495.6
rebalancer     +17.1     +4.8      0.72%   29 of 30       19 of 20          31.3 mW  13,634.3
engine         +8.9      +8.8      1.44%   28 of 30       19 of 20          679.4 mW 75,113.5
slice-final    +15.5     +7.4      0.25%   29 of 30       20 of 20          162.5 mW 11,495.6
rebalancer-    +17.1     +4.8      0.72%   29 of 30       19 of 20          31.3 mW  13,634.3
final
engine-final   +27.5     +9.0      1.46%   28 of 30       19 of 20          687.6 mW 75,113.5
============== ========= ========= ======= ============== ================= ======== =========

Setup is the worst at SS and hold the worst at FF over both modes, as the
sign-off command counts them. The ``record`` check of every run compares
with ``runs/signoff.csv`` of the same commit. The DEF and SPEF of every level and revision
built from the clean checkout are byte-identical to those of the record runs,
and every figure equals the record's.

``make signoff`` ran every own sign-off script in each revision, and every
one passed: the flow and floorplan checks, scan checks and scan shift
simulation, the four-state run, the shadow map's mutants with its unit
testbench (13 of 13 caught), the spare check (final slice 62.83% and
rebalancer 64.07% with spares), the view check, the scan description check,
flat timing, the model check (largest difference 0.92 ps) and the engine's
hand-off with ``scripts/compare_revisions.py``, which found no pin or macro
moved at any level. ``signoff/pending`` is empty.

Not run
~~~~~~~

The flow's ``make lvs``, which fails as installed. TT is not timed flat in
``make signoff``.

Release 1.2
-----------

Release 1.2 is commit b97b45e. It was cloned into an empty folder, with an
empty build folder and an empty home folder, and built and signed off by
make alone, with the same commands as release 1.0 (below). Sign-off 1.6d
ran on 15 cores and 47 GB, and nothing else of the project ran beside the
sign-off runs. The clean folder has no locked copy of the limits beside it,
so the ``lock`` check had nothing to compare there (N/A). It passed in the
record runs of the same layouts, and ``signoff lock`` passes in the working
folder.

Wall time
~~~~~~~~~

============================== ======= =======
Step                           Base    Final
============================== ======= =======
layout of every level to GDS   266 s   237 s
slice sign-off                 540 s   598 s
rebalancer sign-off            935 s   1038 s
engine sign-off                1030 s  1143 s
own scripts, views, the rest   317 s   391 s
whole ``make signoff``         2822 s  3170 s
============================== ======= =======

From the clone to the last view took 6495 s (108 minutes).

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

All six configurations give SIGNOFF PASS at the release bars, and make
exits 0 in both revisions. Two own rows stand in ``signoff/pending``, and
the command left them alone (run record 'Clock reference across the
hierarchy', 'Listed misses and the release bars'). The excerpts are in
``runs/signoff/``.

============== ========= ========= ======= ============== ================= ======== =========
Configuration  Setup, ps Hold, ps  IR drop Mutants, all   Mutants, control  Power    Die, um2
============== ========= ========= ======= ============== ================= ======== =========
slice          +15.7     +8.9      0.80%   29 of 30       20 of 20          160.4 mW 11,584.7
rebalancer     +27.7     +8.6      0.39%   29 of 30       19 of 20          31.5 mW  13,901.6
engine         +35.5     +10.0     1.41%   28 of 30       19 of 20          679.5 mW 75,113.5
slice-final    +22.1     +6.6      0.36%   29 of 30       20 of 20          162.4 mW 11,584.7
rebalancer-    +27.7     +8.6      0.39%   29 of 30       19 of 20          31.5 mW  13,901.6
final
engine-final   +37.5     +9.6      1.43%   28 of 30       19 of 20          687.8 mW 75,113.5
============== ========= ========= ======= ============== ================= ======== =========

Setup is the worst at SS and hold the worst at FF over both modes, as the
sign-off command counts them (run record 'Clock reference across the
hierarchy', 'Term by term', for how its port figures differ from flat
timing's). The ``record`` check of every run passes: ``runs/signoff.csv``
holds the figures of whole runs with ``--record``, one configuration at a
time, on layouts built in the working folder before the release commit,
which changed a comment of the flow since. The DEF and SPEF of every level and revision built from the
clean checkout are byte-identical to those of the record runs.

Own scripts
~~~~~~~~~~~

``make signoff`` ran every own sign-off script in each revision and every
one passed: the layout checks, the scan trace and shift simulation, the
four-state simulation, the shadow map's mutant check (12 of 13, the listed
``read_busy`` aside), the spare check (the final slice's and rebalancer's
utilization as listed misses), the view check, the scan description check,
flat timing (base +14.7 ps setup and +10.1 ps hold, final +13.2 and +10.0
ps), the model check and the hand-off views.

What was not run: ``--record`` beside ``--release`` (the command refuses
it; the figures equal the record); the flow's ``make lvs``, which fails as
installed.

Release 1.1
-----------

Release 1.1 is commit 085f640. It was cloned into an empty folder,
with an empty build folder and an empty home folder, and built and signed
off by make alone, with the same commands as release 1.0 (below).
Sign-off 1.6d ran on 15 cores and 47 GB. A layout build of the same commit
in the working folder overlapped the clean layouts and the first minute of
the base slice run, and a flat timing run of 28 s overlapped the final
rebalancer run. Nothing else ran beside the sign-off runs.

Wall time
~~~~~~~~~

============================== ======= =======
Step                           Base    Final
============================== ======= =======
layout of every level to GDS   300 s   242 s
slice sign-off                 545 s   644 s
rebalancer sign-off            989 s   1046 s
engine sign-off                1302 s  1328 s
own checks, flat timing, views 135 s   147 s
whole ``make signoff``         2971 s  3165 s
============================== ======= =======

From the clone to the last view took 6678 s (111 minutes). The sign-off
runs took up to 28% longer than release 1.0's on a machine of the same
kind; the layouts and the record are the same, so the difference is the
machine's.

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

All six configurations give SIGNOFF PASS at the release bars, with
``signoff/pending`` empty, and make exits 0 in both revisions. The
excerpts are in ``runs/signoff/``.

============== ========= ========= ======= ============== ================= ======== =========
Configuration  Setup, ps Hold, ps  IR drop Mutants, all   Mutants, control  Power    Die, um2
============== ========= ========= ======= ============== ================= ======== =========
slice          +16.7     +11.3     0.80%   29 of 30       20 of 20          160.7 mW 11,584.7
rebalancer     +12.6     +10.8     0.39%   29 of 30       19 of 20          31.5 mW  13,901.6
engine         +7.5      +11.1     1.42%   28 of 30       19 of 20          680.3 mW 75,113.5
slice-final    +24.9     +8.0      0.36%   29 of 30       20 of 20          162.5 mW 11,584.7
rebalancer-    +12.6     +10.8     0.39%   29 of 30       19 of 20          31.5 mW  13,901.6
final
engine-final   +29.4     +10.9     1.43%   28 of 30       19 of 20          688.1 mW 75,113.5
============== ========= ========= ======= ============== ================= ======== =========

Setup is the worst at SS and hold the worst at FF over both modes. The IR
drop is the worse rail's, against 0.8% in a partition and 2.2% at the
engine. Power is at TT on the sustained lookup workload, an estimate as in
release 1.0.

The ``record`` check of every run passes. ``runs/signoff.csv`` holds the
figures of whole runs with ``--record``, one configuration at a time, on the
layouts of commit ccd90d6. The commits after it up to the release change
only checks, documents and the record. Every timing, area, power and bench
figure of the release runs equals the recorded one to the digits that the
runs print. The DEF, netlist and SPEF of every level and revision built
from the clean checkout are byte-identical to those of a second build of
the same commit in the working folder.

The layouts differ from release 1.0's in spare cells, decap and the monitor
window, and in everything that placement, the clock tree and repair did
differently around them. The engine's setup at SS fell from +29.5 to
+7.5 ps (base, a load-sample input, ``ld_load[7]`` to
``u_load_ingress``) and from +48.3 to +29.4 ps (final, a rebalancer result
to the top's registers). The rebalancer's
hold at FF rose from +6.6 to +10.8 ps. The base slice's IR drop rose from
0.36% to 0.80% (5.58 mV on VDD, within its 0.8% share), at the SRAM clock
buffer of lane 1's activity macro, which now stands at the end of a short
row segment beside the macro.

Flat timing
~~~~~~~~~~~

Flat timing of the engine on the same layouts is in the run record 'Flat
timing of the engine', section 'Release 1.1'. It gives -7.3 ps of setup at
SS in the base revision, on one lane result, and +16.0 ps in the final, and
+10.9 ps of hold at FF in both.

Own checks and hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ends with the own checks, flat timing and ``make handoff``
in each revision; every one passed, and the manifest of each revision names
commit 085f640 with a clean working tree and lists no missing report. The
views take 241 MB (base) and 251 MB (final). Then ``make check-views
check-views-fails check-spares check-spares-fails check-scan-description
check-scan-description-fails`` ran in the same checkout, and
``make check-scan-description REVISION=final``; all exited 0:

* View check, both revisions: 3,276 ports in name, direction, layer and
  place; the monitor window at (168.700, 64.761) to (170.856, 65.490) um,
  2.156 x 0.729 um, free of signal wires on M5 to M7 in the layout and open
  in the abstract but for its straps (2 on M5, 1 on M7); 11 free M8 tracks
  for a landing over the window and 24 free M9 tracks from the south edge,
  of 16 needed; every port within its budget at SS, TT and FF. The bad
  views fail on their five faults alone.
* Spare check, both revisions: 6, 8 and 22 groups in the slice, the
  rebalancer and the engine, farthest row site 38.77, 39.26 and 39.10 um
  from a group; every input tied, every output open, every flop and clock
  gate on the tree and out of the chains. The final slice's utilization is
  63.19% with spares (63.08% without). The final rebalancer's is 63.49%
  (63.37% without), 0.01 points under its bound, and is reported as the
  listed miss. The bad case fails on its five faults alone.
* Scan chain description: 16, 48 and 126 chains match the netlist's trace in
  both revisions (base 2,807, 8,312 and 21,371 flops; final 2,841, 8,312 and
  21,507). The bad description fails on its three faults alone.

What was not run: ``--record`` beside ``--release`` (the command refuses
it; the figures equal the record); the commit's own CI ran on the same
commit before and passed in 2077 s; the flow's ``make lvs``, which fails as
installed.

Release 1.0
-----------

Release 1.0 is commit b579c4f. It was cloned into an empty folder, with an
empty build folder, and built and signed off by make alone:

.. code-block:: sh

   make finish-engine THREADS=4
   make finish-engine THREADS=4 REVISION=final
   make signoff THREADS=4 SIGNOFF_JOBS=8
   make signoff THREADS=4 SIGNOFF_JOBS=8 REVISION=final

``make signoff`` runs the whole sign-off command at every level with
``--release``, one configuration at a time, then the project's own checks
(flow reports, floorplan, threshold, scan-chain trace, scan shift
simulation, revision comparison), flat timing and the engine's hand-off
views. Sign-off 1.6d ran on 15 cores and 47 GB. Nothing else ran on the
machine during the rebalancer and engine runs. A CI run of commit 60f9a15
overlapped the base slice run.

Wall time
~~~~~~~~~

============================== ======= =======
Step                           Base    Final
============================== ======= =======
layout of every level to GDS   236 s   216 s
slice sign-off                 557 s   559 s
rebalancer sign-off            935 s   936 s
engine sign-off                1014 s  1015 s
own checks, flat timing, views 116 s   129 s
whole ``make signoff``         2622 s  2639 s
============================== ======= =======

From the clone to the last view took 5713 s (95 minutes).

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

All six configurations give SIGNOFF PASS at the release bars, with
``signoff/pending`` empty, and make exits 0 in both revisions. The
excerpts are in ``runs/signoff/``.

============== ========= ========= ======= ============== ================= ======== =========
Configuration  Setup, ps Hold, ps  IR drop Mutants, all   Mutants, control  Power    Die, um2
============== ========= ========= ======= ============== ================= ======== =========
slice          +18.4     +10.1     0.36%   29 of 30       20 of 20          160.5 mW 11,584.7
rebalancer     +14.5     +6.6      0.61%   29 of 30       19 of 20          32.4 mW  13,901.6
engine         +29.5     +10.7     1.41%   28 of 30       19 of 20          679.7 mW 75,113.5
slice-final    +21.5     +11.2     0.78%   29 of 30       20 of 20          162.6 mW 11,584.7
rebalancer-    +14.5     +6.6      0.61%   29 of 30       19 of 20          32.4 mW  13,901.6
final
engine-final   +48.3     +10.9     1.43%   28 of 30       19 of 20          688.0 mW 75,113.5
============== ========= ========= ======= ============== ================= ======== =========

Setup is the worst at SS and hold the worst at FF over both modes. The IR
drop is the worse rail's, against 0.8% in a partition and 2.2% at the
engine. Power is at TT on the sustained lookup workload, and with the IR
drop it is an estimate, because the SRAMs draw their Liberty's 10.65 mW. The
die area meets the frozen outline's goal at every level (11,600, 13,910 and
75,120 um2).

The ``record`` check of every run passes: a release run compares its main
figures with ``runs/signoff.csv`` and cannot renew it, so the file keeps the
figures of the whole runs on commit c388dde. Every timing, area, power and
bench figure of the release runs equals the recorded one to the recorded
digits. The layouts are the same as those that commit signed off. The
DEF, netlist and SPEF of every level and revision built from the clean
checkout are byte-identical to the ones in the working build folder, and the
GDS files differ only in the date stamps of their structures.

Against the runs on commit c388dde, the mutant figures moved as the new
tests intended. The final engine catches the swap-sum mutant (28 of 30,
was 27). The rebalancer's control draw gives 19 of 20 in both revisions
(was 18). Its survivor ``step == STEP_IDLE`` in ``wcmp_bands.sv`` was
proved equivalent this time and replaced. The remaining survivors are the
ones that the test plan lists as changing nothing at the ports.

Flat timing
~~~~~~~~~~~

Flat timing of the engine on the same layouts is in the run record 'Flat
timing of the engine', section 'Release 1.0'. It gives +9.5 ps of setup
at SS and +10.4 ps of hold at FF in both revisions.

Hand-off views
~~~~~~~~~~~~~~

``make signoff`` ends with ``make handoff``. It writes the engine's views
of each revision to ``build/engine/REVISION/handoff/`` (291 MB base, 298 MB
final). The manifest names the commit with a clean working tree and lists
no missing report. The base revision's views, from its manifest::

   wcmp_engine hand-off views, base revision
   commit b579c4f87e342df39c7b73ba0f600bae0247f1a9, working tree clean
      144633920 c0636067760a4cfac1b7190da5b585a358a4c7366c82a9b7ad9c3fbf56326464 wcmp_engine.gds
         533695 a57b8c53f50b4473fafaeeaba0bd2201c7f9d54e6f1bc6bdbc4c04d7160d4122 wcmp_engine.lef
       20775779 e70cb2fdcdf9adf20f27f7759e41bc15a20769782971f99f0893f67affd4485b wcmp_engine.spef
       32000953 6e8ba47afae37d77bea37bd2530ce21883cdb3d450b5ba0660ebf0304bbae7f0 wcmp_engine.v
        8770686 8dfd477e29e36c677ae51b885f1cc56fd05b3f895f7b954625851e0a95c1713d wcmp_engine_FF.lib
        8836345 d2f51a2b7f2fd8298a258d9a7ac28d16e30a649996ae597af256ecb935151529 wcmp_engine_SS.lib
        8844430 6b3e12dc5e042bc61cde4dec21dfc9e5182a533d39f8751d0bfb4cbf2f737389 wcmp_engine_TT.lib
        1547900 0c71fbae038fd91e68086220360dcf1b99d0d88803558e322059b54443908c7d wcmp_engine_func.sdc
        1547908 965f70ea5f02b48520fd1407618edb5ab7f38329e3bfe0096fed445d909984b3 wcmp_engine_shift.sdc
       46468999 4389647aece1debb8509819afe65c8eca2fd8133a710b0ed0ab4800abc07ea79 wcmp_rebalancer.spef
       29730472 1987680b7ddd3e92aed563ee69e30d0caca154b2d88c77909578425759edad5c wcmp_slice.spef

The GDS checksum changes from build to build, because the merge writes the
date into each structure.

``make check-views check-views-fails`` then ran in the same checkout on
these views. Both revisions pass every item: 3,276 ports in name,
direction, layer and place, 40 supply ports a rail on the M9 straps, the
keep-out open below M5 in the abstract and empty of cells and wires in the
engine and the rebalancer, and every input's setup and output's
clock-to-output time within its budget at SS, TT and FF. The bad views of
``tests/cases/check_views_bad/`` fail on their three faults alone.

What was not run
~~~~~~~~~~~~~~~~

* ``--record`` was not given. The sign-off command refuses it beside
  ``--release``, and the release runs' figures equal the record.
* The commit's own CI (``make test``) ran on commit 60f9a15, which differs
  from the release commit only in the ``signoff`` target of the Makefile and
  the README. It passed in 1604 s.
* ``make lvs`` of the flow was not run, because it fails as installed. The
  sign-off command's ``lvs`` check traces the GDS's metal to the cells' pins
  and extracts no devices.
