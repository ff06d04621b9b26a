Monitor window
==============

Release 1.0 left the monitor keep-out free below M5, but the rebalancer
routed over it on M5 and M6 and the engine could route M7 there, so the
chip could not reach the monitor without a change to the layout. The
floorplan stage of the rebalancer and of the engine now blocks signals on
M5 to their top routing layer over a 2.156 x 0.729 um window after pdngen,
and the engine's abstract opens that window and leaves M8 and M9 open
between the straps. The Engine plan derives the window in section "The
monitor's access".

Runs
----

Every level of both revisions was laid out again from its netlist at eight
threads. A control run at eight threads without the window gave the route
and ECO timing reports of release 1.0 at the rebalancer and the engine to
the tenth of a picosecond, so the flow does not depend on the thread count. The window was then tried in each of the
ten bands that the straps leave in the keep-out (base revision), and the
band at y = 64.761 um was laid out in both revisions with its hand-off
views.

The rebalancer's placement and clock tree are the same with and without the
window. Its global route reports no new pressure::

   before  [INFO GRT-9011] Tightest area (14.8, 84.4) (17.1, 86.6) um: 118% of what detailed routing can fill; 2.5% of the die is above 100%.
   after   [INFO GRT-9011] Tightest area (16.0, 84.4) (18.2, 86.6) um: 117% of what detailed routing can fill; 2.3% of the die is above 100%.

Every run ended with no overflow, router marker, antenna, open net or loose
supply pin at the route and the ECO stage, and ``compare_revisions.py``
finds no pin or macro moved at any level.

Results
-------

Worst slack after the ECO stage at SS for setup and at FF for hold:

========================  ================  ================
Layout                    Release 1.0       With the window
========================  ================  ================
rebalancer, base, setup   +9.5 ps           +2.5 ps
rebalancer, base, hold    +9.1 ps           +11.7 ps
engine, base, setup       +25.7 ps          +12.1 ps
engine, base, hold        +11.0 ps          +12.1 ps
engine, final, setup      +42.4 ps          +6.3 ps
engine, final, hold       +11.3 ps          +10.8 ps
flat, base, func, setup   +9.5 ps           +5.3 ps
flat, final, func, setup  +9.5 ps           +6.7 ps
========================  ================  ================

The rebalancer's final revision equals its base. Its route stage gave
+18.4 ps, and its ECO stage's hold repair took that to +2.5 ps.

The losses do not follow the window's wiring, which moves about 22 of the
rebalancer's 442 nets on M5 over the keep-out. Over the ten bands the
rebalancer's setup ran from +0.0 to +21.6 ps and the engine's from +0.7 to
+12.1 ps. The rebalancer's rerouted nets change its timing model by a median
of 5.9 ps an arc, and the engine's timing-driven placement, clock tree and
hold repair diverge from the first placement iteration. In two bands
(62.061 and 72.861 um) the engine's model put the lane results'
clock-to-output 8.3 and 9.2 ps past their budget. The band at 64.761 um
gave the engine the most slack and passes ``make check-views`` in both
revisions.

Open
----

The aim of losing no more than a few picoseconds at the ECO stage is not
met at the rebalancer (-7.0 ps) or the engine (-13.6 ps, final
-36.1 ps). The layouts with the window have not been through a whole
sign-off run. Only the rebalancer's base revision went through the
sign-off command's routing and DRC checks, which passed (5 of 5 and 3 of 3
items), but the DRC deck ran on 36 of the die's 147 windows, a sample that
need not hold the monitor's window.
