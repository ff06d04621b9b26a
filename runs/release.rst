Release runs from a clean checkout
==================================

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
---------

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
--------------------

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
-----------

Flat timing of the engine on the same layouts is in the run record 'Flat
timing of the engine', section 'Release 1.0'. It gives +9.5 ps of setup
at SS and +10.4 ps of hold at FF in both revisions.

Hand-off views
--------------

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
----------------

* ``--record`` was not given. The sign-off command refuses it beside
  ``--release``, and the release runs' figures equal the record.
* The commit's own CI (``make test``) ran on commit 60f9a15, which differs
  from the release commit only in the ``signoff`` target of the Makefile and
  the README. It passed in 1604 s.
* ``make lvs`` of the flow was not run, because it fails as installed. The
  sign-off command's ``lvs`` check traces the GDS's metal to the cells' pins
  and extracts no devices.
