Placement runs
==============

Every level of both revisions is placed at full size by the flow in
``flow/``: floorplan, scan flop replacement, timing-driven global placement,
design repair and legalization, then the partition views. You get the runs
below with::

   make views-slice views-rebalancer place-engine REVISION=base THREADS=4
   make views-slice views-rebalancer place-engine REVISION=final THREADS=4

Timing is read after placement at the slow corner (SS, 0.63 V, 100 C) in the
functional mode, with the constraints' 5% derate, 10% on the SRAMs and 20 ps
of setup uncertainty, ideal clocks and wires estimated from the placement. No
timing repair runs at this stage, so these figures show what the netlist and
floorplan give before the clock tree step sizes cells. The engine times its
partitions through their slow-corner views, which are placed and unrouted.
Overflow is that of a trial global route at the end of placement, whose
routes are not kept.

Outlines
--------

The plan's first outlines (72 x 230 um slices, a 54 x 230 um rebalancer)
came from 54,000 and 35,000 cells. First synthesis gave 13,000 to 16,000
cells a slice and 25,000 in the rebalancer, so the outlines were derived again
from the placed cell area:

================================  ==========  ===========
Slice, final revision             um2         Note
================================  ==========  ===========
Placed cells, taps and repairs    2,767       first run at the new outline
Clock tree                        55          2% of the cells
Hold buffers on SRAM inputs       733         2,012 inputs, 5 buffers of 0.073 um2
SRAM macros                       3,839       from their LEF
Core at 63%                       11,737
================================  ==========  ===========

The six tables of a lane stand in one column, 6 x 33.6 um with 0.54 um
between them, so the core is 205.2 um tall (760 rows). That makes the slice
58.32 x 206.28 um. The rebalancer, with 5,404 um2 of placed cells, 2% for
the tree, 151 um2 of hold buffers on 414 SRAM inputs and 2,107 um2 of SRAM,
needs 12,141 um2 at 64%, plus the 900 um2 keep-out, and is 64.368 x 206.28
um. Widths are multiples of 0.432 um, so partition pins stay on the engine's
M3 and M5 tracks wherever a partition stands.

The engine row is four slices and the rebalancer with four 7.776 um channels
and 1.728 um at each end, 332.208 um in all. The partitions sit 2.16 um above
the south edge and leave 13.03 um above them, 11.95 um of it in rows, which
gives 332.208 x 221.472 um, exactly 1.5 to 1. The monitor keep-out is
centred at (166.104, 73.824) um, which is (32.184, 71.664) um inside the
rebalancer.

Runs
----

Run 1, plan outlines
   The base slice reached 38.6% and the final slice 40.6%, far below their
   targets. The base rebalancer reached 66.7% with no clock tree or hold
   buffers yet, over its 64%. The outlines above replaced them.

Run 2, derived outlines
   The rebalancer floorplan first stopped in the grid check::

      [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 1 cell
      [ERROR PSM-0069] Check connectivity failed on VDD.

   The row just above the keep-out kept its rail on the keep-out's edge,
   where the M1 and M2 blockage trimmed it and cut off a tap. Rows whose rails
   come within 18 nm of the keep-out are now cut as well. With that the
   partitions placed, but the final engine missed by 288 ps, with 11,230
   overflow and a gcell at 329% on the south edge::

      235.0  235.0 ^ input external delay
       59.2  294.2 ^ lk00_req_key[317] (in)
       97.3  391.6 ^ rebuffer2873/Y (BUFx2_ASAP7_75t_SL)
      ...     nine buffers
       16.1  885.3 ^ u_slice0/lk0_req_key[317] (wcmp_slice)

   The final slice's key registers had moved away from their pins, so its
   view gave those pins 10.7 fF against 5.9 fF in the base. The engine then
   buffered the 2 um wires from its ports to the slice pins, and with no rows
   under the slices those buffers went into the channels.

Run 3, port buffers
   The partitions now buffer their ports after global placement, which holds
   every pin at about 1 fF in either revision. The engine leaves the nets that
   run from a port straight to partition pins (3,120 of them) untouched. The
   engine met timing in both revisions with no overflow.

==================  ===========  ===========  ===============  ===============
Level               Run 2 WNS    Run 3 WNS    Run 2 overflow   Run 3 overflow
                    ps           ps           tracks           tracks
==================  ===========  ===========  ===============  ===============
slice, base         -35.8        -34.8        0                0
slice, final        -28.3        -38.2        0                0
rebalancer, both    -28.0        -28.0        0                0
engine, base        0.0          0.0          0                0
engine, final       -287.6       0.0          11,230           0
==================  ===========  ===========  ===============  ===============

The slices move by a few picoseconds from run to run, because their port
buffers change the placement. Run 3 in full:

==================  ======  =======  =======  =======  =======  ========
Level               Cells   Util.    WNS      TNS      Hold     Overflow
                            %        ps       ps       ps       tracks
==================  ======  =======  =======  =======  =======  ========
slice, base         17,489  54.0     -34.8    -258.5   +7.1     0
slice, final        20,196  56.7     -38.2    -228.4   +7.4     0
rebalancer, base    30,671  62.1     -28.0    -382.6   +6.7     0
rebalancer, final   30,671  62.1     -28.0    -382.6   +6.7     0
engine, base        15,982  ..       0.0      0.0      -6.5     0
engine, final       16,005  ..       0.0      0.0      -6.4     0
==================  ======  =======  =======  =======  =======  ========

Utilization counts cells, taps and SRAMs over the core less the keep-out.
The engine's is left out, because its partitions fill 89% of its core. Its
own cells take 1,572 um2 of the strip and channels. The tightest gcell after
the trial route is at 104% to 116% of what detailed routing can fill, on
0.2% to 0.8% of the die. The final rebalancer and engine netlists equal the
base ones, since the change order touches only the lanes. Each run leaves a
picture of the level in ``build/LEVEL/REVISION/LEVEL.png``, drawn by
``flow/picture.tcl``.

Worst paths by RTL unit
-----------------------

The goal at this stage is a WNS of -34 ps or better. Both slices miss it, and
every failing path of more than 9 ps starts or ends in the slice's own
registers, outside the lanes:

==================  ==============================================  =======  =========
Level               Path                                            WNS ps   Endpoints
==================  ==============================================  =======  =========
slice, final        ``ctl_op`` port to ``activity_word``            -38.2    6
slice, base         ``write_address`` to ``sts_veto``               -34.8    4
slice, final        ``u_lane1.u_activity.read_stale`` to            -22.8    1
                    ``sts_veto``
slice, final        ``ctl_op`` port to ``table_write``              -13.9    2
slice, base         ``u_lane0.u_scale`` to ``u_lane0.u_activity``   -8.5     35
rebalancer, both    ``u_member_state`` to ``u_accumulators``        -28.0    20
rebalancer, both    within ``u_bands.u_multiplier``                 -15.5    17
==================  ==============================================  =======  =========

The control bus ports drive decode logic before any register, although the
plan registers every partition port. With 400 ps of the cycle spent outside
the slice, ``ctl_op[2]`` reaches nine loads through an AND3 with 132 ps of
slew. Registering ``ctl_*`` at the port removes these paths. The veto path
compares the held LOCK bucket (``write_address``) with the indices of both
lanes, which stand 20 um to either side, and ends in one register. The
register and its two inverters drive 22 fF at 138 ps of slew. A copy of the
LOCK bucket for each lane would halve that load. As a check, timing repair
by sizing alone on the base slice's run 2 placement met 0 ps and reduced the cell
area by 2% (not part of the flow), so the clock tree step's repair can also
close these paths.

What was not checked
--------------------

The views are written from placed, unrouted partitions with ideal clocks, so
the engine's timing through them is an estimate. Hold is not repaired here.
Scan chains are not stitched, so scan inputs have no driver yet. The grids
pass the connectivity check at every level, but their static drop was not
computed. The sign-off early run passed on the placed slice and rebalancer,
and could not read the engine's placement, because its configuration names no
LEF for the two partitions. The floorplan check has read placed layouts only,
not yet a routed one. At 800 pixels the engine's own cells are smaller than a
pixel and do not show, so draw it with ``PICTURE_WIDTH=1600`` to see them.
