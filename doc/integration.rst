Integration notes
=================

The engine is a hard block of 335.664 x 223.776 um, and you place one in
each quadrant of the chip. It takes lookup requests from the quadrant's four
ingress pipelines, two lanes each, on its south edge and returns each result
nine ``clk`` cycles later on the same edge. Egress load samples and the APB3
bus enter on its north edge. Inside, four lookup slices and the rebalancer
stand in a row along the south edge under a strip of top logic, as the
Engine plan describes in section "Floorplan". The ports, registers and
operations are specified in the Engine interface document.

Release 1.7 (commit c1803ab) lays out the engine again from its release
sources on the partitions of release 1.4 (commit 49c7341), whose figures it
repeats, and is signed off: from a clean checkout, ``make signoff`` gives
SIGNOFF PASS at every level of both revisions at the release bars. Its
flat timing across the hierarchy meets every port budget at SS, TT and FF
(section 'Port budgets'), every own sign-off script passes in both
revisions and no row stands in ``signoff/pending``. The layouts built from
the clean checkout are byte for byte those of the record runs at commit
2b56090, and every figure equals theirs. Unless a figure names another
release, the layout figures below are read from the routed layouts of
release 1.7 (``final.def`` of each level and revision), on which the
release runs from a clean checkout excerpted in ``runs/signoff/`` were
made. The hand-off views listed below are those that ``make signoff``
writes; each manifest of those runs names commit c1803ab with a clean
working tree. Each other figure names its run. Figures that rest on the
SRAM macros are marked as estimates, because the macros' timing views are
typical only and their power is the Liberty's 10.65 mW a macro. That is
about four times the 2.5 mW that the specification allows, so the
currents and drops below are pessimistic.

Release 1.7
-----------

* After a core reset the core takes an APB access only once the APB side
  has shown that it has seen the reset. An access set up at the first or
  second ``pclk`` edge after ``rst_n`` falls ends with ``apb_pslverr`` and
  is never carried out after the core reset, at every clock ratio, with
  ``presetn`` asserted during the core reset and with ``pclk`` stopped
  (Engine interface, 'Core reset alone'). Release 1.6 could carry such an
  access out after a short core reset, with the configuration registers at
  zero, so that an OP_CMD write of MOVE or TABLE_WR wrote bucket 0 with
  member 0. Releases 1.4 and 1.5 refused it at once.
* An APB reset no longer clears the APB side's hold on the core, so after a
  core reset CORE_STATE shows the core ready only once the core's reset has
  run its course, also when an APB reset falls in it.
* The hub's move-table checks, which run in simulation only, look forward
  from LOCK and DECIDE, so a core reset within a move ends its check.
* Every hand-off view of the engine is written from the new layout, on the
  pins, outline, partition and SRAM places, supply grid, bump points and
  latency of release 1.4. The partitions' views are release 1.4's.

Release 1.6
-----------

* A write to a read-only register and a read of OP_CMD end at once with
  ``apb_pslverr`` and never reach the core, and REVISION at 0x008 reads 1
  (Engine interface, "Access rules"). Release 1.5 made the same change in
  the metal layers of release 1.4, so REVISION reads 1 in both, and
  release 1.4 answers 0x008 with ``apb_pslverr``.
* The APB side sees a core reset from the third ``pclk`` edge after
  ``rst_n`` falls. A core-register access whose setup phase falls on edge 1
  or 2 after the fall ends with ``apb_pslverr`` after up to two wait
  states, and an access that waited for the core ends without an error only
  if the core had answered it before the fall (Engine interface, 'Core
  reset alone'). Release 1.5 could hang the bus on a reset that fell near a
  ``pclk`` edge, and release 1.4 has the same fault.
* Every hand-off view of the engine is written from the new layout. The
  pins, their order and layers, the outline, the partition and SRAM
  places, the supply grid, the bump points and the latency are release
  1.4's, and the two routed DEFs' pin sections equal release 1.4's in both
  revisions. The partitions' views are release 1.4's.

Placing the engine
------------------

The origin is the engine's south-west corner. The partitions stand at
y = 3.78 um, 206.28 um tall, with the lane ports' buffers in eight rows
below them and the top logic in a strip above them.

================  ==================  =====================
Instance          x, um               Channel to the east, um
================  ==================  =====================
``u_slice0``      1.728 to 57.456     10.368
``u_slice1``      67.824 to 123.552   10.368
``u_rebalancer``  133.920 to 200.016  11.232
``u_slice2``      211.248 to 266.976  10.368
``u_slice3``      277.344 to 333.072  2.592 to the east edge
================  ==================  =====================

A slice is 55.728 x 206.28 um and the rebalancer 66.096 x 206.28 um from
release 1.3 on. Each partition kept its west edge when it was narrowed, and
no engine port moved: every port has the place it had in release 1.2.

Place the engine unrotated (R0) or mirrored about its vertical axis (MY).
Both keep the lookup pins on the south edge. R180 and MX put them on the
north edge and the quarter turns on a side, so they do not suit. In a
mirrored engine every x below becomes 335.664 um less x, so the order along
both edges is reversed. Lane 1 of slice 3 then comes first from the west,
and within each lane the result pins come before the request pins, with the
bits running from high to low. The keep-out is centred, so it does not
move, but the bump columns do (see "Power").

The engine routes signals on M2 to M7 (the sign-off's wire lengths show
none on M1, M8 or M9) and carries its grid on M7 to M9. The LEF abstract
gives the obstruction of each layer.

Lookup pins
~~~~~~~~~~~

Each lane has 364 pins on the south edge, each straight under the slice pin
that it joins. They alternate between M3 (0.018 x 0.038 um) and M5
(0.024 x 0.084 um). From west to east a lane holds ``lkSL_req_valid``,
``req_key[0]`` to ``[319]``, ``req_group[0]`` to ``[7]`` and
``req_tag[0]`` to ``[11]``, then ``rsp_valid``, ``rsp_member[0]`` to
``[7]``, ``rsp_tag[0]`` to ``[11]`` and ``rsp_status[0]`` and ``[1]``. The
x figures are pin centres, and both revisions have the same.

========  ====  ==========  ==================  ==================
Pipeline  Lane  Ports       Requests, x in um   Results, x in um
========  ====  ==========  ==================  ==================
slice 0   0     ``lk00_*``  10.524 to 28.572    28.629 to 29.781
slice 0   1     ``lk01_*``  29.820 to 47.868    47.889 to 49.077
slice 1   0     ``lk10_*``  76.620 to 94.668    94.725 to 95.877
slice 1   1     ``lk11_*``  95.916 to 113.964   113.985 to 115.173
slice 2   0     ``lk20_*``  220.044 to 238.092  238.149 to 239.301
slice 2   1     ``lk21_*``  239.340 to 257.388  257.409 to 258.597
slice 3   0     ``lk30_*``  286.140 to 304.188  304.245 to 305.397
slice 3   1     ``lk31_*``  305.436 to 323.484  323.505 to 324.693
========  ====  ==========  ==================  ==================

North edge pins
~~~~~~~~~~~~~~~

Every other port is on the north edge, on M5 (0.024 x 0.084 um), at
least 0.192 um apart. Each partition's scan pins stand above it, and the rest
gather near the middle, west to east as listed. The top logic's scan pins
stand among the ``apb_prdata`` pins.

======================================================  ==================
Ports                                                   x, um
======================================================  ==================
``scan_in[15:0]``, slice 0                              2.892 to 8.076
``scan_out[15:0]``, slice 0                             51.564 to 56.700
``scan_in[31:16]``, slice 1                             68.988 to 74.172
``scan_out[31:16]``, slice 1                            117.660 to 122.796
``scan_in[111:64]``, rebalancer                         135.036 to 144.108
``ld_load``, ``ld_member``, ``ld_valid``                146.316 to 155.532
``clk``                                                 155.916
``rst_n``                                               156.300
``test_mode``                                           156.684
``scan_en``                                             157.068
``apb_*``, 81 pins                                      157.452 to 188.172
``scan_in[125:112]``, ``scan_out[125:112]``, top logic  168.012 to 173.196
``pclk``                                                188.556
``presetn``                                             188.940
``scan_out[111:64]``, rebalancer                        191.100 to 200.220
``scan_in[47:32]``, slice 2                             212.412 to 217.596
``scan_out[47:32]``, slice 2                            261.084 to 266.220
``scan_in[63:48]``, slice 3                             278.508 to 283.692
``scan_out[63:48]``, slice 3                            327.180 to 332.316
======================================================  ==================

Thermal monitor keep-out
------------------------

The quadrant's process and thermal monitor goes in a 30 x 30 um keep-out
from (152.832, 59.592) to (182.832, 89.592) um, centred at half the
engine's width and a third of its height. It lies inside the rebalancer,
18.912 um from its west edge. In the routed layouts of both revisions the
area holds no cell or macro and no wire or via on M1 to M4, supply rails
included, because the rebalancer cuts its rows and its M1 and M2 rails at
the keep-out's edge. No signal of the engine's own level crosses it. The
layers above carry the following:

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the keep-out
   * - M5, M6
     - signal wires of the rebalancer (about 470 nets on M5 and 440 on M6)
       outside the monitor's window, and its VDD and VSS straps every 2.7 um
   * - M7
     - the engine's straps every 2.7 um, with vias down to the rebalancer's
       M6 supply pins, and no signal wire
   * - M8
     - the engine's straps, 1.7 um wide every 5.4 um
   * - M9
     - VSS straps at x = 153.6, 160.0 and 166.4 um and VDD straps at
       x = 173.6 and 180.0 um, and parts of the bump pads at (160, 70) um
       (VSS) and (180, 70) um (VDD)

Both revisions of release 1.1 are laid out with the monitor's window, and
the figures of this section are read from their routed layouts.

Monitor window
~~~~~~~~~~~~~~

You connect the monitor without any change to the engine. Its signals, up
to 16, come down through a window in the keep-out in which no level of the
engine has a signal or clock wire on M5, M6 or M7, and drop by via stacks
from M8 to M4. The Engine plan derives the window in section "The
monitor's access".

.. list-table::
   :header-rows: 1

   * - Placement
     - Window, um
     - Chip's route on M9 from the south edge, x in um
   * - R0
     - (168.700, 64.761) to (170.856, 65.490)
     - 167.4 to 172.6, and 168.0 to 172.0 beside the bump pads
   * - MY
     - (164.808, 64.761) to (166.964, 65.490)
     - 163.064 to 168.264, and 163.664 to 167.664 beside the bump pads

Bring the signals up the engine's south edge on M9, between the two groups
of bump straps around the window, and drop each through its own stack. The
bump pads at y = 22 to 38 um and 62 to 78 um narrow the way, and the 2 um
straps and the pads need 1.0 um from a wire that runs beside them for
1.8 um or more. On the engine's 0.08 um M9 grid this leaves 40 free tracks
between the bump strap groups and 24 from the south edge to the window. M8 carries no
route. Its 1.7 um straps stand 1.0 um apart and need 1.0 um beside a run
of 1.8 um or more, so only landings shorter than 1.8 um fit between them:
11 tracks in the gap from y = 64.49 to 65.49 um over the window.

The window holds exactly 16 stacks. Put them on the M9 tracks over the two
M7 gaps of the window, eight in each, and alternate neighbouring tracks
between two rows 0.16 um apart. In R0 these tracks run from x = 168.836 to
169.396 um and from 170.196 to 170.756 um. The three westmost lie outside
the 24 tracks that pass the bump pads, so bring those signals down free
tracks over the M7 strap and reach their stacks with M8 landings shorter
than 1.8 um, each on an M8 track of its own above the two rows (y =
65.169, 65.249 and 65.329 um), since all three cross x = 168.996 to
169.476 um.

Straps cross the window and stay. The monitor takes its supply from the
two M5 straps, which the LEF abstract shows as VDD and VSS pin shapes:

.. list-table::
   :header-rows: 1

   * - Strap
     - Net
     - x in R0, um
     - x in MY, um
     - In the abstract
   * - M5, the rebalancer's
     - VSS
     - 169.692 to 169.812
     - 165.852 to 165.972
     - VSS pin shape, the monitor's ground
   * - M5, the rebalancer's
     - VDD
     - 169.884 to 170.004
     - 165.660 to 165.780
     - VDD pin shape, the monitor's supply
   * - M7, the engine's
     - VDD
     - 169.506 to 170.050
     - 165.614 to 166.158
     - obstruction

Each strap runs over the window's full height. No M6 or M8 strap crosses
the window, which lies between the rebalancer's M6 strap pair at y = 64.089
to 64.761 um and the engine's M8 strap at 65.49 to 67.19 um.

In the window you must not:

* put anything on M5 to M7 but the stacks and their landings,
* let a signal's stack or landing touch a strap, or cut a strap,
* connect anything to the M7 strap, or take supply anywhere but the two M5
  pin shapes, from below with V4,
* run a signal on M8 for 1.8 um or more, or on M9 under a bump pad.

The engine's IR drop figures leave out the monitor's current, which the
requirements do not give. The two M5 straps are 0.12 um wide, so add the
monitor's current at its taps when you analyse the chip's drop.

Everywhere else the abstract blocks M1 to M7 over the outline, but the
keep-out below M5, and M8 and M9 on the engine's straps and bump pads.

Power
-----

The engine has one supply pair, VDD and VSS. Each partition has a grid of
its own up to M6. The engine's grid joins the partitions' M6 supply pins
from M7 straps and is fed from the chip's bumps on M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Engine straps
   * - M9
     - three straps 2 um wide and 6.4 um apart under each bump column,
       over the full height (y = 0.531 to 222.489 um), the columns 20 um
       apart and alternating between VDD (x = 20 + 40k um) and VSS
       (x = 40 + 40k um), for k = 0 to 7
   * - M8
     - 1.7 um wide every 5.4 um
   * - M7
     - 0.544 um wide every 2.7 um, over the partitions and the port band
   * - M1, M2, M5, M6
     - rails and straps in the port band, the channels and the north strip

The grid expects a 16 um bump pad centred on each column at
y = 30 + 40j um, for j = 0 to 4. Each rail then has 40 bumps on a 40 um
pitch, with each VSS bump 20 um east of a VDD bump in the same row, and the
first at (20, 30) um for VDD and (40, 30) um for VSS. The sign-off feeds each
rail at those pads only, at 960 points on the M9 straps under them, which
``scripts/bump_sources.py`` writes into the engine's sign-off
configuration. In a mirrored engine the VSS columns come first, at
x = 15.664 + 40k um, and the VDD columns follow at x = 35.664 + 40k um,
with the rows unchanged, so you must shift the engine to bring them under
your bump columns.

The current comes from the power of the engine's whole sign-off runs of
release 1.7, at TT on the sustained lookup workload, with each slice and
the rebalancer counted at the power of its own run. It is that power
divided by 0.7 V, the supply to which the sign-off's drop percentages also
refer (10.1 mV is 1.44%).

========  ==================  ================  ============================
Revision  Power               Current per rail  Current per bump, mean of 40
========  ==================  ================  ============================
base      679.5 mW, estimate  0.971 A           24.3 mA
final     687.4 mW, estimate  0.982 A           24.6 mA
========  ==================  ================  ============================

The static IR drop limit of 3% per rail is divided between the levels, 2.2%
to the engine's grid and 0.8% to each partition (Engine plan, section
"Power"). A cell in a partition sees the engine's drop at the partition's
pins plus the partition's own, so the levels' drops add. The table gives
each level's worst point from the whole sign-off runs of release 1.7,
and the sum of the engine's worst and the worst partition's. Because those
worst points need not coincide, the sum is an upper bound.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Base, VDD
     - Base, VSS
     - Final, VDD
     - Final, VSS
   * - engine grid, from the bump pads
     - 2.2%
     - 1.44% (10.1 mV)
     - 1.32% (9.25 mV)
     - 1.46% (10.2 mV)
     - 1.34% (9.37 mV)
   * - slice
     - 0.8%
     - 0.26% (1.81 mV)
     - 0.25% (1.75 mV)
     - 0.25% (1.75 mV)
     - 0.25% (1.75 mV)
   * - rebalancer
     - 0.8%
     - 0.23% (1.59 mV)
     - 0.72% (5.01 mV)
     - 0.23% (1.59 mV)
     - 0.72% (5.01 mV)
   * - engine and worst partition
     - 3%
     - 1.70%
     - 2.04%
     - 1.71%
     - 2.06%
   * - left of the 3% for the chip
     -
     - 1.30%
     - 0.96%
     - 1.29%
     - 0.94%

The sign-off takes the bump pads as ideal sources, so the drop in your
bumps, package and grid above the pads must fit in the last row. All these
drops are estimates, and the rebalancer's 0.72% on VSS, at an output port
buffer in its north-east corner, is close to its 0.8% share.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty
     - Arrival at the port registers, SS, TT, FF, base
     - Same, final
   * - ``clk``
     - 0.671 ns in ``func``, 10 ns in ``shift``
     - 20 ps setup, 8 ps hold
     - 381.1, 282.8, 226.9 ps
     - 360.0, 267.8, 215.1 ps
   * - ``pclk``
     - 10 ns in both modes
     - 20 ps setup, 8 ps hold
     - 124.2, 89.0, 69.7 ps
     - 115.9, 83.5, 65.4 ps

The constraints take every port budget from the clock as it arrives at the
engine's registers, not at its clock pin. Each external delay refers to the
engine's own register whose clock arrives nearest the mean arrival of the
engine's own registers, which is the figure in the table (flat timing of
release 1.7, midway between early and late; ``pclk`` from the engine's
sign-off runs). The engine's
sign-off, which sees the partitions as models, counts from the same
registers, and so do flat timing and the hand-off constraints. So you get
the full budget of a port when your register at its other end is clocked
at that latency. The lookup ports are registered inside the slices, whose
clocks the engine's tree balances against its own registers: every
register on an engine port path, in the top logic or in a slice, lies
within 29.2 ps of the reference at SS, 17.9 ps at TT and 12.0 ps at FF in
the base revision of release 1.7, and 29.4 ps at SS, 16.8 ps at TT and
8.5 ps at FF in the final (``make flat-timing`` in the record runs and the
release runs from a clean checkout, which agree). The Liberty model of the
hand-off gives the ports' arcs from the engine's ``clk`` pin.

``clk`` and ``pclk`` are asynchronous, and the engine needs no phase
relation between them. They meet only at two-flop synchronizers
(the four-phase handshake, the core's reset and ready states) and at data
that the handshake holds still while its request is high. The constraints
bound each path between the clocks to one ``clk`` period without clock
latency and check no hold on them. The engine's sign-off finds 88 such
crossings, each under a declared scheme.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Synchronizer
     - Logic takes its reset values
     - Logic leaves reset
   * - ``rst_n``
     - ``clk``
     - two stages asserted asynchronously, then five register stages to
       every destination
     - at the sixth ``clk`` edge after ``rst_n`` falls, or the seventh
       when stage 3 resolves late
     - with edge 7 of the release, so a request sampled at edge 8 is served
   * - ``presetn``
     - ``pclk``
     - two stages asserted asynchronously
     - at once, and accesses end with ``apb_pslverr``
     - with edge 2 of the release

Both resets are active low. They may be asserted and released at any time,
alone or together and in either order, and neither needs a minimum width,
because the first two stages take a pulse of any length asynchronously and
hold it until two edges of their clock after the release. The stages after
them are synchronous, so a reset takes effect once its clock runs. Apply
both after power-up. The constraints bound each reset's wire inside the
engine to one ``clk`` period, so your reset network needs no timing
relation to either clock. A core reset of any length also ends an APB
access that waits for the core, and core-register accesses then end with
``apb_pslverr`` until CORE_STATE bit 1 (core ready) is set again, once the
rebalancer has cleared its member state. The Engine interface, section
"Clocks and resets", gives what each reset alone does at the ports.

Port budgets
------------

The external delays below are the constraints' and hold in ``func`` and
``shift`` at SS, TT and FF with 5% OCV. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 10 fF in the constraints.
The slack is what the engine leaves at SS beyond the budget, counted from
the reference of 'Clocks and resets' with the early arrival of the
reference register for setup, in release 1.7. It comes from flat timing,
which links all three levels' routed netlists and extractions (``make
flat-timing`` in the record runs and the release runs from a clean
checkout, which agree).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, max and min
     - Setup slack, base
     - Setup slack, final
     - Run
   * - ``lk*_req_*``
     - ``clk``
     - 235 ps and 0 input
     - at least +84.2 ps
     - at least +63.5 ps
     - flat timing
   * - ``lk*_rsp_*``
     - ``clk``
     - 270 ps and 0 output
     - +36.1 ps
     - +54.6 ps
     - flat timing
   * - ``ld_*``
     - ``clk``
     - 370 ps and 0 input
     - at least +57.2 ps
     - at least +45.3 ps
     - flat timing
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - ``pclk``
     - 4 ns and 0 input
     - more than +5 ns
     - more than +5 ns
     - flat timing, ``shift``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 4 ns and 0 output
     - more than +5 ns
     - more than +5 ns
     - flat timing, ``shift``
   * - ``scan_in``, ``scan_out``
     - ``clk``, ``pclk`` for chains 124 and 125
     - 200 ps and 0
     -
     -
     -

Flat timing groups the lookup requests with the top's control bus into the
slices, so their figure is a lower bound. The load samples' figure is the
worst setup of any path that ends at the engine's own registers, so it is
a lower bound too. On hold, the lookup requests keep +18.7 ps at FF in the
base revision and +14.4 ps in the final. The load samples carry hold cells
for their 0 ps minimum budget at FF, and a load sample register has the
base revision's worst flat hold, +8.8 ps (final +11.1 ps). The APB
figures are bounded by the worst path of all in shift, where ``pclk``
keeps its 10 ns. The
min delays of 0 mean that a port must not change before the engine's clock
edge at its registers.

The sign-off command counts a port budget from the late arrival of its
reference register and gives no credit for the clock path that launch and
reference share, so it reads the port paths higher than the figures above
(on release 1.1, +58.0 ps where flat timing read -7.3 ps, run record 'Clock
reference across the hierarchy'). The figures above count the stricter
way, which is what your side can rely on.

Release 1.1 missed the results' budget on slice 2 by 7.3 ps in the base
revision. Releases 1.2 to 1.7 meet every result pin in both revisions.

Scan and test
-------------

================================  =============  ===========  =========
Use                               ``test_mode``  ``scan_en``  Timing
================================  =============  ===========  =========
functional                        0              0            ``func``
scan shift, both clocks at 10 ns  1              1            ``shift``
scan capture                      1              0            ``func``
================================  =============  ===========  =========

==========  ==========  ======================  ========  =============  =============
Level       Chains      Engine chains           Clock     Flops, base    Flops, final
==========  ==========  ======================  ========  =============  =============
slice       16 in each  0 to 63, slice 0 first  ``clk``   175 or 176     177 or 178
rebalancer  48          64 to 111               ``clk``   173 or 174     173 or 174
top logic   12          112 to 123              ``clk``   145 or 146     145 or 146
top logic   2           124 and 125             ``pclk``  43             43
engine      126         0 to 125                both      21,371 in all  21,507 in all
==========  ==========  ======================  ========  =============  =============

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]`` and holds at most
200 flops, which ``make scan-check`` checks in CI. The chains are stitched
by location in layout, so the RTL ties ``scan_out`` low, and the hand-off's
scan chain descriptions give their order. Every scan flop has only an
inverted output, so a chain inverts the data that it shifts when its length
is odd. The scan shift simulation (``make scan-sim``, also in CI) reports
the length and polarity of every chain. In shift the engine meets hold by
+7.0 ps at FF (final +8.3 ps) in its whole sign-off runs of release 1.7,
and setup by more than 5.0 ns.

The engine's scan ports pass the partitions' chains through whole. Engine
chain 16k + j is chain j of ``u_slice<k>``, engine chain 64 + j is chain j of
``u_rebalancer``, and chains 112 to 125 hold only flops of the top logic. The
flop counts are those of the release 1.1 netlists.

``test_mode`` holds the clock gates open, and ``scan_en`` holds the SRAM
writes off. The constraints set both by case analysis in each mode, so the
change of ``scan_en`` between shift and capture is not timed, and you must
let it settle through its buffer tree before the next clock edge. In
capture cycles, and until a core reset reaches the registers after shift,
the registers can write the SRAMs, so the SRAM contents are undefined after
a scan test. Apply a core reset after every scan test and have software
write the tables again. The macros have no built-in self-test.

Scan chain description
~~~~~~~~~~~~~~~~~~~~~~

Each level's hand-off holds a scan chain description, a plain text file
that ``scripts/scan_description.py`` writes from the level's routed netlist
(``wcmp_slice.scan``, ``wcmp_rebalancer.scan`` and ``wcmp_engine.scan``).
Its header names the design, the revision, and the netlist and constraints
with their SHA-256. Each chain follows, from a line ``chain n`` to a line
``end``, with these lines:

===============  ==============================================================
Line             Fields
===============  ==============================================================
``scan_in``      the scan-in port
``scan_out``     the scan-out port
``clock``        the shift clock port, the edge on which the chain shifts, and
                 the clock's period in shift with its unit
``scan_enable``  the scan enable port and the value that selects shift
``test_mode``    the test mode port and its value in shift and capture
``length``       the flops from scan-in to scan-out, a partition's included
``output``       ``true`` or ``inverted``, what scan-out gives of the bit
                 shifted in
``flop``         position, instance, cell, polarity and inverts
``segment``      first and last position, partition instance, its module, the
                 partition's chain, polarity and inverts
===============  ==============================================================

Position 1 is the flop next to scan-in, so the flop at the last position
reaches scan-out first. The polarity is ``true`` when the flop, or the
partition's scan-in pin, receives the bit shifted in at scan-in, and
``inverted`` when it receives the complement. Inverts is ``yes`` when the
chain inverts the bit between that scan input and the next one. Instance
names are written without the backslash that escapes them in the Verilog
netlist. The edge and the enable value come from the cells' Liberty
functions, and the clock period and the test mode from the constraints in
``shift``.

The engine's file lists the top logic's flops and, for each partition chain
that an engine chain passes through, one segment. The partitions'
descriptions stand beside it in the engine's hand-off, and their SHA-256 is
in its header. To get an engine chain flop by flop, you replace each segment
by the flops of that chain in the partition's file, inverting their polarity
where the segment's polarity is ``inverted``. The engine's file is written
from the engine level's own routed netlist, which is the module
``wcmp_engine`` in ``wcmp_engine.v``.

Spare cells and decap
---------------------

Every level carries groups of spare cells for a late change in the metal
layers alone. A group holds two each of ``INVx1``, ``BUFx2``, ``NAND2xp5``,
``NOR2xp33`` and ``SDFHx1``, one each of ``AOI22xp5``, ``OAI22xp5``,
``XOR2xp5``, ``AO22x1`` and ``ICGx1``, and one ``TIELOx1``. Its cells are
named ``spare_gNN_KIND_N`` (``spare_g03_nand2_1``, say), its tie net
``spare_gNN_lo``.

=========== ====== ============== ========================
Level       Groups Spare cells    Farthest row site
=========== ====== ============== ========================
slice       6      96 a slice     38.3 um
rebalancer  8      128            38.7 um
engine      23     368            39.4 um
=========== ====== ============== ========================

Every spare input other than a clock is on its group's tie net, and every
output is open. The flops and the clock gate are on leaves of ``clk``, so a
spare flop used in a change needs no clock wiring. Every spare is FIXED,
and the gates and tie cells are ``dont_touch``. To use a spare, you
disconnect the inputs that the change needs from the tie net, connect them
and the output to the new logic, and route only the changed nets again. The
spare flops are on no scan chain, so their scan inputs stay on the tie
net.

Decap cells (``DECAPx1`` to ``DECAPx10``) fill the rows that the logic
leaves free, first beside the clock cells and SRAMs (Engine plan, section
"Decoupling capacitance"): 14,809 (final) to 14,984 (base) a slice, 20,177
in the rebalancer and about 32,800 in the engine's own rows. They are placed after
the last step that places cells, and they carry only supply pins. A later
change that needs free sites removes decap with the fillers and places it
again after legalization, as the layout's ECO stage does.

Revisions
---------

The base and the final revision have the same outline, pins (names, layers,
places and order), partition and SRAM placement, bump points and latency.
The final revision is laid out on the base's written macro and pin places,
and ``scripts/compare_revisions.py`` finds no pin or macro moved at any
level (the run record 'Second layout pass', 3,278 pins and 5 macros at the
engine). The final revision's sign-off also holds its pins, pin order and
outline to the base, and passes. The pin sections of the two routed DEFs,
supply pins included, are the same. The outline has not changed since the
second layout pass, even when the partitions were resized (the run record
'Outlines for the utilization targets'). The engine's locked limits now
hold its die area to at most 75,120 um2 as a sign-off goal, which the
release runs meet at 75,113.5 um2. Both revisions give 9 cycles from request to
result and 7 from LOCK to the table write on the sign-off bench.

The base hashes every key as it arrives. The final orders the address and
port fields of the key before the hash for every group whose descriptor has
the symmetric bit set, so that both directions of a connection reach one
member. A group without that bit behaves the same in both, and software is
the same for both. You choose the final once the field order in the Engine
interface, section "Lookup function", is approved, and the base otherwise.
A swap replaces the GDS, netlist, Liberty, SPEF and SDC and leaves your
floorplan and bump map as they are.

Hand-off views
--------------

``make handoff`` builds the engine's views of the base revision from the
routed databases of every level, in ``build/engine/base/handoff/``, and
``make handoff REVISION=final`` those of the final revision in
``build/engine/final/handoff/``. Each folder's ``MANIFEST.txt`` lists every
file with its size and SHA-256 checksum, names the commit that the views were
built from and whether the working tree was clean, and lists any report that
was missing from the build folder.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
   * - ``wcmp_engine.gds``
     - the engine merged with its partitions and cells, with the SRAM
       cells empty because the kit's SRAM models have no layout
     -
   * - ``wcmp_engine.lef``
     - abstract with every signal pin on its edge and layer, one VDD or
       VSS pin port under each bump pad (the pieces of the M9 straps that
       the pad covers) and one on each M5 strap in the monitor's window,
       M1 to M7 blocked over the outline but the keep-out on M1 to M4 and
       the window on M5 to M7, where the M7 strap is blocked, and M8 and M9
       blocked on the straps and bump pads alone
     -
   * - ``wcmp_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model extracted from the engine linked flat over every
       level's routed netlist and parasitics, one corner a session, from
       the constraints without their ``set_driving_cell`` lines
     - SS (0.63 V, 100 C), TT, FF, in ``func``
   * - ``wcmp_engine.v``
     - the netlists after the ECO stage of the slice, the rebalancer and
       the engine, so ``wcmp_slice`` and ``wcmp_rebalancer`` are modules
     -
   * - ``wcmp_engine.spef``, ``wcmp_slice.spef``, ``wcmp_rebalancer.spef``
     - each level's extraction after its ECO stage
     - every corner, from one extraction
   * - ``wcmp_engine_func.sdc``, ``wcmp_engine_shift.sdc``
     - the engine's constraints as the timer applied them in the flat link
     - ``func`` and ``shift``
   * - ``wcmp_engine.scan``, ``wcmp_slice.scan``, ``wcmp_rebalancer.scan``
     - the scan chain descriptions of the engine and its partitions (section
       "Scan chain description")
     - ``shift``
   * - ``reports/signoff/``
     - every level's sign-off record and, where the build folder holds it,
       the sign-off report
     -
   * - ``reports/equivalence.txt``
     - equivalence of every level's last netlist with its RTL (the sign-off
       checks ``rtl`` and ``equiv``)
     -
   * - ``reports/flat_timing/``
     - flat timing of the engine across every level
     - ``func`` and ``shift`` at SS, TT and FF
   * - ``reports/compare_revisions.txt``
     - the comparison of pins and macros between the revisions
     -
   * - ``MANIFEST.txt``
     - every file with its size and checksum, the commit, and notes
     -

The kit has one set of extraction rules, so each level's SPEF serves every
corner (the base engine's sign-off of release 1.7 reads 23.30 pF of wire
capacitance at SS, TT and FF).

The SRAM macros have typical-only timing views, so every figure of the model
on a path through them is an estimate. The partitions' own constraints
derate the macros by 10% at every corner, but the model is extracted with
the engine's constraints, which carry no such derate. The model also leaves
out the one-cycle bounds and the hold false paths between ``clk`` and
``pclk``, which the timer does not carry into a model, so you must keep the
crossing's constraints of the section "Clocks and resets" in your own SDC.

``make check-views``, which CI runs, holds both revisions' abstract and
models to the routed engine. It compares every port's name, direction,
layer and place with the layout, checks that the supply pins lie on the
layout's M9 straps and that the keep-out is open below M5 and empty of
cells and wires there. It reads the monitor's window back from the
abstract against the layout's window and its straps, checks that M8 and M9
are blocked on the straps and bump pads alone, and counts the free M8 and
M9 tracks to the window. It reads each input's setup time and each output's
clock-to-output time against the budget that the constraints leave in the
cycle. A port's time counts from the engine's clock insertion delay, which
the model gives: the late one for a setup time and the early one for a
clock-to-output time. ``make check-views-fails`` shows it failing on the
bad views in ``tests/cases/check_views_bad/`` (a pin moved, M2 blocked over
the keep-out, the M7 strap left out of the window, M8 blocked over the
outline and a setup past its budget). It also reads every level's scan
chain description back and compares it, chain by chain and flop by flop, with
a trace of the routed netlist (``make check-scan-description``). A missing
chain, an unreadable line or any difference fails, and ``make
check-scan-description-fails`` shows it failing on
``tests/cases/scan_description_bad/``, where two flops are swapped and a
chain is one flop too long. The partitions' own views, their scan chain
descriptions included, come from ``make handoff-slice`` and ``make
handoff-rebalancer``.

Bring-up
--------

Software brings the engine up with the registers and operations of the
Engine interface, sections "Registers" and "Operations". Each operation is
started by writing OP_ADDR, OP_DATA0 and OP_DATA1 and then its code to
OP_CMD, and the OP_CMD write ends only when the operation has finished.

#. Release ``presetn`` and ``rst_n``, in either order.
#. Read CORE_STATE until bit 0 is clear and bit 1 is set.
#. Write the descriptor of every group in use with DESC_WR (code 1).
#. Write each group's buckets with FILL (code 7), or bucket by bucket with
   TABLE_WR (code 0).
#. Write the live mask with LIVE_WR (code 2), eight words of 32 members.
#. Write the weight of every member with WEIGHT_WR (code 3).
#. Write AVG_INTERVAL and TOLERANCE.
#. Write EPOCH.
#. Set CTRL bit 0 to enable the rebalancer.

For example, group 5 with 64 buckets from bucket 320, spread over members
10 to 13 with member 10 as fallback, takes a DESC_WR with OP_ADDR 5,
OP_DATA0 0x14040140 and OP_DATA1 0, then a FILL with OP_ADDR 320, OP_DATA0
64 and OP_DATA1 0x040A.

Lookups are served throughout, with the tables as written so far. Until the
live mask is written every member is down, and lookups return NONE. Set
EPOCH before you enable the rebalancer, because with EPOCH zero the
activity is cleared only by an EPOCH_CLR (code 5) from software. An
access to a core register ends at once with ``apb_pslverr`` while the core
is in reset or not yet ready, and software that sees it during the sequence
starts again from step 2. After a core reset alone the tables survive, but
the rebalancer has cleared the group ranges that it took from the
descriptors, so software repeats steps 2, 3 and 5 to 9. After an APB reset
alone the core keeps its configuration and goes on working.
