Second layout pass
==================

The second pass closes what the first full pass left open on the layout:
the static drop in the slice and in the engine, the engine's port buffers,
the last hold misses, the final revision and flat timing across the levels.
Every level was built again with the 48 rebalancer chains and the hub
assertion fix, with::

   make finish-engine THREADS=4
   make finish-engine THREADS=4 REVISION=final

Each level now goes through an ECO stage (``flow/eco.tcl``) after routing,
and its GDS, hand-off views and netlist come from that stage's database.

Slice IR drop
-------------

The first sign-off read 1.67% on VDD at the activity macros, against the
slice's 0.8%. The drop map showed every SRAM at 9 to 12 mV and the logic
below 1 mV. The sign-off solver takes a macro's current into the middle of
each of its supply pins, and an SRAM's pins are M4 strips 0.096 um wide
across the macro. With M5 straps every 5.4 um, one or two straps crossed a
strip, each with a via of two cuts, so an SRAM's 15 mA (10.65 mW each from
its Liberty) crossed about 2.5 um of M4 and a 6 ohm via.

The SRAMs now have a grid of their own: M5 straps of both rails every
0.384 um over each macro, joined to its M4 pins and to the M6 straps, which
are now every 2.7 um. The core's M5 straps went from 5.4 to 2.7 um as well,
because the SRAM clock buffers beside the activity macros read 0.79% with
only one strap in reach.

.. code-block:: text

   before  fail drop/VDD: 1.6696 % (at most 0.8), 11.7 mV at u_lane0.u_activity.u_activity.u_macro (24.98, 185.136)
   after   pass drop/VDD: 0.50914 % (at most 0.8), 3.56 mV at clkbuf_sram_g_lane1_u_lane1_u_activity_u_activity_u_macro (40.284, 196.83)
   after   pass drop/VSS: 0.46343 % (at most 0.8), 3.24 mV at clkbuf_sram_g_lane1_u_lane1_u_activity_u_activity_u_macro (40.284, 197.1)

Note that the power behind these figures is the SRAM Liberty's 10.65 mW a
macro, about four times the 2.5 mW that the specification allows for, so
the drop is pessimistic. ``power.macro_mw`` only adds to a Liberty figure.

Engine IR drop
--------------

The first sign-off read 2.57% on VSS against the engine's 2.2%, at the
rebalancer's pin node (166.1, 103.1), with 36 mW in all: the slices counted
nothing there, because their own runs had no power yet. Three faults lay
under it:

* The bump script put each bump on the strap of its rail nearest to the bump
  column, which with 1.6 um M9 straps every 20 um lay up to 9.3 um from the
  pad's centre, outside a 16 um pad. So each bump fed one 1.6 um square.
* M8 and M9 are 0.4 ohm a square at sign-off, so 1.6 um straps spread a
  bump's current badly.
* The solver takes a partition's current into the middle of each of its M6
  supply pins. With M7 straps every 10.8 um the current ran up to 5 um
  along a 0.288 um pin.

The grid was redesigned for the whole load. With the slices counted at
their own 160.9 mW (most of it the SRAMs' Liberty power), the engine draws
680 mW, about 0.97 A a rail. The M9 straps now lie in groups under the
columns of their rail's bumps, VDD columns at x = 20 + 40k um and VSS
columns 20 um east of them. ``scripts/bump_sources.py`` now fails if a pad
covers no strap of its rail, and it tiles each pad's footprint on every
strap under it with source points, which the solver widens to squares of
the strap's width. A first grid with one 16 um strap under each column read
1.23% (VDD) and 1.20% (VSS) in the whole run below, but broke the 2 um
maximum width of M9 (rule M9.W.5, 16 markers), so each column now has three
straps of 2 um, 6.4 um apart, all under the pad. M8 straps are 1.7 um wide every 5.4 um (1.0 um apart, which the
wide-metal spacing rule needs), and M7 straps of each rail are every 2.7 um.
A first
try that put a pair of M7 straps over each partition's middle through the
partitions' own grid cut the core's M7 straps over the partitions, which
left the band's VDD rails joined to M8 only in the channels (19 mV at a
band buffer in the south-east corner), so it was dropped.

.. code-block:: text

   before  fail drop/VSS: 2.5681 % (at most 2.2), 18 mV at u_rebalancer (166.104, 103.113)   36 mW
   16 um   pass drop/VDD: 1.2333 % (at most 2.2), 8.63 mV at u_slice2 (237.816, 106.467)    681 mW
   16 um   pass drop/VSS: 1.1993 % (at most 2.2), 8.39 mV at u_slice3 (304.776, 106.083)    681 mW
   3 x 2   pass drop/VDD: 1.3756 % (at most 2.2), 9.63 mV at u_slice2 (237.816, 106.467)    681 mW
   3 x 2   pass drop/VSS: 1.37 % (at most 2.2), 9.59 mV at u_slice3 (304.776, 106.083)       681 mW

The last two lines are from ``--only power,ir`` on the grid with 2 um
straps. The design was checked first with the partitions' power given through
``power.macro_mw`` in a scratch copy of the configuration, before their
whole runs on the new layouts existed. The whole engine run then read the
same figures, with each slice at the 160.9 mW and the rebalancer at the
31.58 mW of their own runs. The drop at a slice depends on how close an M7
strap of each rail comes to its middle (2.3 to 8.6 mV).

Engine ports and floorplan
--------------------------

``buffer_ports`` now runs at the engine too. Its 2,925 input and 344 output
buffers (``BUFx3``) stand in a band of eight rows under the partition row
and in the north strip. The band moves the partition row up 1.62 um. The
first layout with the strip 1.62 um shorter missed setup by 388 ps at SS:
the strip over the rebalancer needed 136% of its tracks, and the router
took a hub-to-rebalancer net 445 um round through the band. The channels
then grew from 7.78 to 8.64 um (a channel must be a whole number of
0.432 um, or the slices' pins leave the tracks and the row overruns the
core), the outline grew to 335.7 x 223.8 um at 1.5:1, and the strip became
12.6 um tall. That layout routed with no marker and met setup by 20 ps.
With every port buffered, ``apb_penable``, which the APB slave did not
read, left its buffer as an unconstrained endpoint, which the flow's report
check fails on. The slave now reads it (an RTL change of its own), and the
engine was synthesized and laid out again on that RTL: the figures below
are from that layout.

ECO stage
---------

The ECO stage reads the routed database with the route's extraction read
for each corner on its own, repairs hold to the flow's 10 ps margin, places
only the new and resized cells, unroutes the nets of every cell that
changed and routes them again, fills the rows and extracts once more. It
keeps every other wire.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS after route, ps
     - Hold FF after route, ps
     - Setup SS after ECO, ps
     - Hold FF after ECO, ps
     - Cells changed
   * - slice
     - +11.3
     - +7.5
     - +11.3
     - +11.3
     - 632
   * - rebalancer
     - +14.1
     - -5.8
     - +16.0
     - +11.7
     - 676
   * - engine
     - +29.0
     - +10.2
     - +28.7
     - +11.9
     - 221

The route stage repairs hold on global-route estimates, and the
rebalancer's scan inputs then missed hold by 5.8 ps at FF on the extracted
wires. A first ECO at the engine also ran slew repair, whose long-wire
buffers on the hub's control bus cost 25 ps of setup (+20.0 to -4.8 ps), so
slew repair was taken out of the stage. The final revision's engine came
out of the stage at -0.7 ps, and after the ``apb_penable`` change at
-0.6 ps, on a load-sample input whose hold buffer the stage had added. The
stage now repairs setup with 5 ps in hand and keeps 5 ps of setup when it
adds hold buffers, and the final engine then met setup by 3.6 ps. The base
revision's databases came out of the changed stage bit for bit the same.

Final revision
--------------

Every level of the final revision was laid out on the base revision's
written macro and pin places, through the ECO stage and the GDS. The
comparison of the final DEFs (``scripts/compare_revisions.py``, now part of
``make flow-ci``) found no moved pin or macro and no change of outline:

.. code-block:: text

   compare: 887 pins and 14 macros in build/slice/final/final.def
   compare: PASS, no pin or macro moved
   compare: 340 pins and 3 macros in build/rebalancer/final/final.def
   compare: PASS, no pin or macro moved
   compare: 3278 pins and 5 macros in build/engine/final/final.def
   compare: PASS, no pin or macro moved

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS after ECO, ps
     - Hold FF after ECO, ps
   * - slice
     - +9.4
     - +12.0
   * - rebalancer
     - +16.0
     - +11.7
   * - engine
     - +3.6
     - +10.8

The change order does not touch the rebalancer, whose final layout is the
base layout file for file. ``signoff/slice-final.toml`` and
``signoff/engine-final.toml`` include the base configurations, which are run
with ``-D revision=final``, and add a ``[frozen]`` table that holds pins, pin
order and outline to the base layout. Their ``frozen`` check passed alone.
The rebalancer has no such file, because sign-off refuses a frozen start
that is the layout itself. The final revision's RTL is not yet named in a
design description of its own, so the whole final runs were not made.

Sign-off
--------

Whole ``signoff run`` at each level on the layouts above, one at a time and
alone, the slice first. Excerpts are in ``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, ps
     - Hold, ps
     - IR drop, %
     - Power, mW
     - Verdict
     - Open or failed
   * - slice
     - +15.4
     - +11.1
     - 0.51 (VDD)
     - 160.9
     - OPEN
     - gatesim, mutants
   * - rebalancer
     - +18.0
     - +10.9
     - 0.54
     - 31.6
     - FAIL
     - mutants open; coverage and gatesim only on stale pending rows
   * - engine
     - +31.3
     - +11.6
     - 1.23 (VDD)
     - 680.7
     - FAIL
     - drc (M9.W.5, mended since), mutants and levels open; coverage only on
       a stale row

The slice passes every layout, timing, DRC, LVS, power and IR check, and
its coverage now passes too. Its gate-level runs fail from seeds 1 and 2 in
every test on the assertion at ``wcmp_member_state.sv:154`` in the
rebalancer's RTL (a second member-state request before the first is
served), on the synthesized netlist as on the routed one, so the layout is
not the cause. The earlier ``u_hub.slices_agree`` failure is gone.

The rebalancer passes every layout, timing, DRC, LVS, power and IR check.
Its coverage and gate-level runs pass now, so their pending rows of the
first pass failed the run and are removed. The mutant check could not run:
with no mutant on, ``test=back_to_back`` fails on the RTL as the mutant
runner reads it (cycle 24028, the second group's move does not commit).
That is for the RTL or the testbench.

The engine's run (19 minutes, on the RTL that reads ``apb_penable``)
passed structure, design, electrical (every port now has its buffer), slack,
corners, equivalence, grid, bench, crossings, gate-level runs, macros,
routing, power, LVS, IR, clocks and constraints. Its coverage now passes, so
that pending row is removed. It failed DRC on one rule that stock blocks do
not break:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1147 s
           fail rule/M9.W.5: 16 of 'Max. width of M9 : 2000nm' at (140.00, 111.51) in wcmp_engine, ...

These are the 16 um M9 straps. The grid now has three 2 um straps under
each bump column instead. On that layout ``--only power,ir`` read 1.38%
(see above), and ``--only drc`` found no marker outside the stock rules on
the same 157 of 782 windows, so the pending row for M9.W.5 is removed. Its mutant check cannot run, for the same ``test=back_to_back``
failure as the rebalancer's, and ``levels`` stays open while the
partitions' runs do not pass. The slice's run also predates the
``apb_penable`` change, which its testbench files contain, so the engine's
``levels`` check counts it as changed since.

At the end, ``make flow-ci`` (both revisions through GDS, the route reports
and the revision comparison) took 39 s and ``make scan-check`` 18 s, with
every stage up to date. From nothing, the stages of both revisions add up
to about ten minutes at four threads.

Not checked
-----------

* The final revision's whole sign-off runs, which need a design
  description that names the final RTL.
* A whole engine run on the grid with 2 um M9 straps. Its power, IR and DRC
  were run alone (``--only``), and the rest of that run is from the layout
  with 16 um straps, which differs from it only in the M9 straps, their
  vias and the ECO's timing (setup +28.7 ps, hold +11.9 ps).
