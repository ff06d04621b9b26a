Integration notes
=================

The engine is a hard block, and you place one in each quadrant of the chip.
It takes lookup requests from the eight ingress lanes of its quadrant on its
south edge and returns each result nine ``clk`` cycles later on the same
edge. Egress load samples and the APB3 bus arrive on its north edge. Inside,
four lookup slices and the rebalancer stand in a row along the south edge
under a strip of top logic, as the Engine plan describes. The ports,
registers and operations are specified in the Engine interface document. The
sizes and positions below are estimates from the Engine plan until the
outline is frozen with the RTL.

Hand-off
--------

Every view is built by make from the repository and the installed tools.
The make targets for the hand-off are not written yet, and no view has been
built.

.. list-table::
   :header-rows: 1

   * - View
     - Given for
     - Status
   * - GDS, merged with the partitions, macros and cells
     - the engine, each revision
     - not yet built
   * - LEF abstract
     - the engine, each revision
     - not yet built
   * - Liberty timing model
     - the engine, each revision, at SS (0.63 V, 100 C) and FF
     - not yet built
   * - netlist (Verilog, partitions kept as modules)
     - the engine, each revision
     - not yet built
   * - SPEF
     - each level and revision, at each corner
     - not yet built
   * - SDC
     - each level and revision, in ``func`` and ``shift``
     - constraints written, hand-off copy not yet built
   * - scan chain description
     - each level and revision
     - not yet built
   * - sign-off reports
     - each level and revision
     - not yet built
   * - revision comparison (moved pins and macros)
     - base against final
     - not yet built

The SRAM macros have typical-only timing views, which the flow derates by
10% at every corner. Timing in the Liberty model that passes through a macro
is therefore an estimate.

Outline and pins
----------------

The engine is a 370 x 247 um rectangle, placed unrotated with its lookup pins
to the south. The abstract blocks every layer from M1 to M9 over the outline
except at the pins, because the engine routes signals up to M7 and carries
its power grid on M8 and M9. The keep-out described below is the exception.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Placement
     - External delay
   * - ``lk*_req_*``
     - south
     - on M5, ``lk00_*`` to ``lk31_*`` from west to east, each lane under
       its slice
     - 235 ps input
   * - ``lk*_rsp_*``
     - south
     - with the request pins of the same lane
     - 270 ps output
   * - ``ld_*``
     - north
     - near the middle
     - 370 ps input
   * - ``apb_*``
     - north
     - near the middle
     - 4 ns input and output, on ``pclk``
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - north
     - near the middle
     -
   * - ``test_mode``, ``scan_en``
     - north
     - near the middle
     -
   * - ``scan_in``, ``scan_out``
     - north
     - above the partition whose chains they serve
     -

The 2,912 lookup pins follow the order of the ingress pipelines, so you can
bring each pipeline's bus straight down to its lane. The external delays are
the share of the cycle that the chip may use outside the engine, and they
hold in ``func`` and ``shift`` at both corners. All lookup and load-sample
ports are registered close to their pins.

Clocks and resets
-----------------

``clk`` runs at 1.49 GHz (0.671 ns) in functional use and at 100 MHz in scan
shift. ``pclk`` runs at 100 MHz in both modes. The two clocks are
asynchronous, and the engine needs no phase relation between them. The
engine's ``clk`` insertion delay is given in its Liberty model, and you must
balance the chip's clock to the registers that drive and receive the lookup
and load-sample ports so that the external delays above hold.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are active low, may be asserted and released at any time, and may be
applied alone. A pulse shorter than a clock cycle still resets its domain.
The engine serves lookups from the eighth ``clk`` edge of the core reset
release. The behaviour of each reset alone is specified in the Engine
interface, section "Clocks and resets".

Power
-----

The supplies are VDD and VSS. Each partition has its grid up to M6, and the
engine's grid joins them on M7 and carries straps on M8 and M9. The engine
is fed from the bumps above it, with each rail's bumps 40 um apart, at strap
points under each bump pad. The M9 straps are placed under the bump
positions, so the chip's bump map over the engine must be known before the
engine grid is built. The grid has not been built yet.

The static IR drop limit of 3% per rail (18.9 mV at 0.63 V) is taken from the
bump pads down to the cells. The drop in the package and bumps is outside it.

Thermal monitor keep-out
------------------------

The quadrant's process and thermal monitor goes in a 30 x 30 um area from
(170.0, 67.3) to (200.0, 97.3) um, measured from the engine's south-west
corner. The engine places no cells or macros there and routes nothing on M1
to M4, power rails included, so the abstract leaves those layers open over
the area. The engine routes on M5 and above across it. The monitor's
connections must therefore be agreed with the engine before the engine is
routed, and no tracks are reserved for them yet.

Test interface
--------------

.. list-table::
   :header-rows: 1

   * - Use
     - ``test_mode``
     - ``scan_en``
   * - functional
     - 0
     - 0
   * - scan shift, 100 MHz
     - 1
     - 1
   * - scan capture, at functional timing
     - 1
     - 0

The engine has 126 scan chains on ``scan_in[125:0]`` and
``scan_out[125:0]``, each at most 200 flops long and each in one clock
domain. Chains 0 to 63 are the slices', 64 to 111 the rebalancer's, 112 to
123 the top's ``clk`` chains and 124 and 125 its ``pclk`` chains. The chains
are stitched in layout, so in the RTL ``scan_out`` is tied low, and you need
the netlist and its chain description for any scan simulation. The SRAM
writes are held off while ``scan_en`` is high. The macros have no built-in
self-test in this engine.

Revisions
---------

Two revisions ship with the same outline, pins, pin order, macro placement,
latency and LEF abstract. The base hashes every key as it arrives. The final
orders the address and port fields of the key before the hash for every
group whose descriptor has the symmetric bit set, so that both directions of
a connection reach one member. The base ignores that bit, and a group
without it behaves the same in both revisions. Software is the same for
both.

You choose the final once the field order in the Engine interface, section
"Lookup function", is approved, and the base otherwise. Because the outline
and pins match, a swap replaces the GDS, netlist, Liberty, SPEF and SDC and
leaves the chip floorplan unchanged. The revision comparison in the hand-off
shows that no pin or macro moved.

Reset and configuration sequence
--------------------------------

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

For example, group 5 with 64 buckets from bucket 320, spread over members 10
to 13 with member 10 as fallback, takes a DESC_WR with OP_ADDR 5, OP_DATA0
0x14040140 and OP_DATA1 0, then a FILL with OP_ADDR 320, OP_DATA0 64 and
OP_DATA1 0x040A.

Lookups are served throughout, with the tables as written so far. Until the
live mask is written every member is down, and lookups return NONE. With
AVG_INTERVAL zero the rebalancer forms no bands and makes no moves. With
EPOCH zero the activity is cleared only by an EPOCH_CLR (code 5) from
software, so set EPOCH before you enable the rebalancer.

An access to a core register ends at once with ``apb_pslverr`` while the
core is in reset or not yet ready. If software sees that error during the
sequence, it starts again from step 2.

After a core reset alone the tables and descriptors survive, and the live
mask, the weights and the core registers return to their reset values.
Software repeats steps 2 and 5 to 9. After an APB reset alone the core keeps
its configuration and goes on working. An operation that the core had
accepted still completes, but its result is lost, so software reads
MOVE_STATUS, RESULT_LO or RESULT_HI again if it needs them.
