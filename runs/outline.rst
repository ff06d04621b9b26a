Outlines for the utilization targets
====================================

The first routed layouts missed both partition targets: the final slice
reached 61.0% against 63% (base 58.0%) and the rebalancer 65.8% against 64%
(the run record 'Second layout pass'). The outlines had been derived from
the first synthesis, with room for five hold buffers on every SRAM input.

The slice needed fewer hold buffers than were allowed for, and the
rebalancer's cells grew by 12% from placement to the ECO stage (clock tree,
hold and slew repair), more than its outline allowed.

Fix
---

The widths were derived again from the routed cell areas. The height of
both partitions stays at 206.28 um, and so does the engine's outline, so the
partition row keeps its length and only the channels and the rebalancer's
offset move. Widths, channels and margins are whole steps of 0.432 um.

1. The final slice's 3,358 um2 of cells and 3,839 um2 of SRAMs need a core of
   55.7 um at 63%. The slice's die became 56.16 um (core 55.296 um).
2. A first rebalancer width of 66.096 um (core 65.232 um) was expected to
   give 64.1%, but its cells grew with the core and it came out at 64.8%. A
   second try at 66.528 um gave 64.8% again. The third, at 67.392 um
   (core 66.528 um), gave 63.9%.
3. The channels then grew from 8.64 um to 9.936 um, and the engine core's
   east margin from 1.728 um to 2.16 um, so that the row fills the core.
4. The keep-out moved inside the rebalancer to 18.912 um from its west edge,
   since the rebalancer now starts 133.92 um from the engine's west edge.

Results
-------

Counted by ``scripts/check_floorplan.py`` on the routed DEF after the ECO
stage, at four threads::

   PASS utilization: 63.4% of 11347 um2 (cells 3358, macros 3839), bounds 54 to 66% for the final slice
   PASS utilization: 60.1% of 11347 um2 (cells 2983, macros 3839), bounds 49 to 61% for the base slice
   PASS utilization: 63.9% of 12752 um2 (cells 6036, macros 2107), bounds 55 to 67% for the base rebalancer

============================ =============== ============== ========
Layout                       Before          After          Target
============================ =============== ============== ========
slice, final revision        61.0%           63.4%          63%
slice, base revision         58.0%           60.1%          about 58%
rebalancer                   65.8%           63.9%          64%
channels                     8.64 um         9.936 um       12 um
============================ =============== ============== ========

Timing after the ECO stage at SS stayed within a few picoseconds of the
earlier layouts: slice setup +14.4 ps (final +17.7 ps) and hold at FF
+11.9 ps (final +11.4 ps), rebalancer setup +9.5 ps and hold at FF +9.1 ps.

The base slice reaches 60.1%, three points under the final revision rather
than the five that the requirements expect, because the final revision adds
19% to the slice's cells while the SRAMs, which take more than half of its
area, stay the same. The gap cannot reach five points at 63% in the final
revision without adding cells to it, which is not done.

Release 1.3
-----------

Release 1.2 left out the hold cells that the router had padded onto paths
which already met hold, and each partition then held about 1% less cell
area than its outline was sized for: the final slice read 62.49% with spares
and the rebalancer 62.85%, under the bounds of 62.5% and 63.5% (63% and 64%
less half a point). The outline was the thing to change, and no cell was
added.

The widths were derived from release 1.2's routed final netlists, counted
as ``make check-spares`` counts them (cells, spares, taps and SRAMs, with
decap and fill left out), in the plan's outline section. The slice gives up
one 0.432 um step (die 55.728 um, expected 62.98%) and the rebalancer three
(die 66.096 um, expected 64.19%). The engine keeps its outline, its west
margin and the rebalancer's west edge at 133.92 um, which hold the monitor
window's via stacks, and its channels take up the width so that every
partition keeps its west edge: 10.368, 10.368, 11.232 and 10.368 um, with an
east margin of 2.592 um. The engine's ports keep their places of release 1.2
(``flow/engine_ports.txt``), and the lane ports lie at most 0.432 um off
their slice pins. The first widths were laid out and kept.

Results
-------

``make check-spares`` on the layouts of the sign-off record runs of release
1.3::

   check_spares: utilization 62.83% with spares, 62.73% without, of 11258 um2
   PASS utilization: 62.83% with spares (62.73% without), target 63% within 0.5 points
   check_spares: utilization 64.07% with spares, 63.95% without, of 12486 um2
   PASS utilization: 64.07% with spares (63.95% without), target 64% within 0.5 points

.. list-table::
   :header-rows: 1

   * - Layout
     - Release 1.2
     - Release 1.3
     - Target
   * - slice, final revision, with spares
     - 62.49% of 56.16 um
     - 62.83% of 55.728 um
     - 63% within half a point
   * - slice, base revision, with spares
     - 59.02%
     - 60.14%
     - none
   * - rebalancer, with spares
     - 62.85% of 67.392 um
     - 64.07% of 66.096 um
     - 64% within half a point
   * - slice cells, base and final
     - 18,867 and 22,378
     - 19,953 and 22,177
     -
   * - rebalancer cells
     - 33,281
     - 33,214
     -
   * - channels
     - 9.936 um each
     - 10.368 to 11.232 um
     - 12 um at most

Both partitions came out 0.12 to 0.15 points under the expected figure,
because the final slice's and the rebalancer's cells fell slightly on the
narrower cores (by 17 and 15 um2). Global routing kept no overflow at either
partition; the tightest spots read 118% (final slice) and 117%
(rebalancer) of what detailed routing can fill, on 2.8% and 1.7% of the die.

The base slice grew by 1,086 cells (74 um2). Its hold cell census
(``make hold-cells``) puts the growth at the SRAM inputs: 1,362 hold cells
against 402, at 420 endpoints, 318 of them limited by clock skew, where the
narrower slice's tree clocks the SRAMs later against the registers that feed
them. The final slice showed the same pattern in release 1.2 (335
skew-limited SRAM inputs) and does now. The base slice has no utilization
target, and the tree was left as it is.

The rebalancer's first ECO round left a setup miss on a scan input, which
the ECO stage's second round mends (run record 'Request input hold on routed
wires'). The engine's base revision kept one vertical global-route overflow, which
detailed routing resolved with no marker.
