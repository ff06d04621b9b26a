Load sample hold and the engine's setup
=======================================

In release 1.3 the base engine's worst setup at SS was a load sample input:
+8.9 ps at sign-off, against +35.5 ps in release 1.2, and +7.9 ps on its own
registers in the ECO stage's report. The final engine's sign-off setup fell
from +37.5 to +27.5 ps, on the paths from the rebalancer's outputs into the
hub. This record finds the cause on the routed layouts of release 1.3 and
gives the fix of release 1.4. The partitions are not changed: their layouts
are byte-identical to release 1.3's, and only the engine was laid out again.

Figures in ps, from the router's timer on the routed, extracted engine with
the partitions' views (each corner from its own reading of the extraction,
as the ECO stage times), unless named a sign-off figure.

Cause
-----

The load samples (``ld_*``) have a 0 ps minimum budget from the engine's
reference register, so each needs about 50 ps of data delay at FF before it
meets hold with the 10 ps margin: the 5% OCV on two clock paths that share
no credit, the 8 ps uncertainty, the library hold time and the margin. At
SS each cell of that delay costs the sample's setup about twice its FF
delay. In release 1.3 the 25 sample paths of the base engine carried 110
hold cells (75 ``BUFx2_ASAP7_75t_R``, 35 ``BUFx4_ASAP7_75t_R``), and their
hold at FF read +12.5 to +30.9 ps against the 10 ps margin.

``ld_member[6]``, the worst, carried three cells from the clock tree stage
and a fourth from the route stage. After the tree its hold read +13.2 ps on
the placement's estimate, so the tree stage had met the margin. The route
stage's repair, on global routes, read it under the margin and added a
``BUFx2_ASAP7_75t_R`` (12.7 ps at FF, 31.5 ps at SS). Routed and extracted,
the path kept +30.9 ps of hold at FF with it: the global routes read the
load samples more than 8 ps worse at FF than the extraction does, as they
read the slices' request inputs (run record 'Request input hold on routed
wires'). The input's setup was +10.5 ps.

Trials
------

Each trial laid out the engine of both revisions again on the same
partitions (about three minutes a revision).

.. list-table::
   :header-rows: 1

   * - Trial
     - Base engine, worst setup at SS, ECO stage
     - Final engine, same
     - Load samples' hold at FF, base
   * - release 1.3
     - +7.9
     - +16.7
     - +12.5 to +30.9
   * - A: no load sample hold repair on global routes; after the tree and in
       the ECO stage as before
     - +21.3
     - +21.5
     - +11.6 to +24.3
   * - B: load sample hold in the ECO stage only, as the slices' request
       inputs (the trial of release 1.3)
     - +4.2
     - not laid out
     - up to +29.4
   * - C: A, with the ECO stage keeping 45 ps of setup in hand
     - +36.1
     - +45.3
     - +11.7 to +20.2

Trial B reproduces the attempt that release 1.3 took out. On the
extraction the samples missed the margin by up to 50.0 ps, and
the ECO stage's repair put five ``BUFx2_ASAP7_75t_R`` on most of them, 113
cells on 26 ends, which by its own estimate met the margin at +10.2 ps.
Routed and extracted, ``ld_load[13]`` then kept +29.4 ps of hold and +6.5
ps of setup: the repair's estimate of the new cells' wires reads them
faster than they route, so a repair of a large miss overshoots by several
cells' worth.

In trial A the tree stage's cells stayed over the margin by 1.6 to 14.3 ps
at the samples, for the same reason on a smaller scale, and the samples
remained the engine's worst setup. A probe on A's routed base engine ran
the setup repair on the extraction with 45 ps in hand: it resized 32 cells
and took the samples' worst setup from +24.0 to +38.7 ps, while their hold
stayed at +16.0 ps or more and the engine's worst hold at +10.3 ps. Trial C
puts that into the ECO stage.

Fix
---

* The route stage leaves the load samples' hold out of its repair
  (``hold_off_global_routes`` in ``flow/engine.tcl``, ``defer_hold`` in
  ``flow/common.tcl``). They get hold repair after the tree, on the
  placement's estimate, and in both ECO rounds on the extraction. As with
  the request inputs, the exclusion lasts only for the repair, so no stage
  report hides a miss.
* The engine's ECO stage keeps 45 ps of setup in hand on the extracted
  wires (``eco_setup_margin``, 5 ps at the partitions as before). In the
  base engine its first round changed 24 cells and its second none; in the
  final engine the first round added 7 hold cells and resized 28 cells, and
  the second resized one. The changes sped the samples' input port buffers
  by threshold voltage and size (``ld_load[13]``: an ``HB1xp67`` delay cell
  that hold repair had made of the port buffer became a
  ``BUFx2_ASAP7_75t_SL``, 35.5 to 21.8 ps at SS), and in the final engine
  they sped the paths from the rebalancer's outputs into the hub.

The hold margin stays 10 ps, and no timing exception was added.

Results
-------

Release 1.4 against release 1.3, from the sign-off record runs of release
1.4 and the release runs of release 1.3 (sign-off figures), the ECO stage's
report (own registers), ``make flat-timing`` and ``make hold-cells``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.3
     - Base, 1.4
     - Final, 1.3
     - Final, 1.4
   * - sign-off setup at SS (release 1.2: +35.5, +37.5)
     - +8.9
     - +38.6
     - +27.5
     - +53.7
   * - sign-off hold at FF
     - +8.8
     - +8.7
     - +9.0
     - +9.3
   * - own registers at SS after the ECO stage (release 1.2: +20.8, +26.4)
     - +7.9
     - +36.1
     - +16.7
     - +45.3
   * - flat setup of the engine's own registers at SS
     - +7.6
     - +36.0
     - +25.6
     - +47.3
   * - flat hold at FF
     - +10.1
     - +9.8
     - +10.1
     - +10.1
   * - engine hold cells, all classes
     - 520
     - 506
     - 620
     - 620
   * - hold cells on the 25 load sample paths
     - 110
     - 101
     - 
     - 
   * - load samples' hold at FF, router's timer
     - +12.5 to +30.9
     - +11.7 to +20.2
     - 
     - 
   * - engine cell area, um2
     - 1,837.8
     - 1,837.1
     - 1,834.2
     - 1,834.2
   * - power at TT with the partitions, mW
     - 679.4
     - 679.4
     - 687.6
     - 687.6

The engine's leakage at TT is 0.027 mW in the base revision, of 679.4 mW,
most of which is the SRAMs' Liberty power. The SLVT share of the engine's
cells stays 8.3% (base) and 11.5% (final). The partitions' layouts, views
and sign-off figures are those of release 1.3.

Not checked
-----------

* The load samples' hold at FF stays up to 10.2 ps over the margin in the
  base engine: their cells come from the repair after the tree, whose
  estimate of the cells' wires reads them faster than they route (design
  review, W4). No trial placed fewer cells there.
* Trial B was laid out in the base revision only.
* The ECO margin was tried at 45 ps only.
