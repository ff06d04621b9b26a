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
