Metal-only change of the register access rules
==============================================

Release 1.5 makes the register access change of the engine interface
("Access rules") on the routed release 1.4 engine of each revision, with
the engine's own spare gates and in the metal layers alone. The plan's
section 'Metal-only change of the register access rules' gives the method.
This record gives the patch gate by gate and what the runs showed. Figures
are from ``make metal-engine`` (``build/metal/REVISION/reports``) unless
named a sign-off figure.

Start databases
---------------

The stage starts from ``build/engine/REVISION/final.def``, which the
committed flow rebuilds. Rebuilt here, both were byte-identical to the 1.4
record run's (the ``finish`` stage found its inputs unchanged), with
SHA-256 ``ecb6215e...db46db9b`` (base) and ``7ee3e560...04b199`` (final).

Patch
-----

Nets are named as in the base revision's routed netlist. The final
revision's differ only for nets named ``netNNNN`` (repair buffers). Each
gate's spare is the same in both revisions (``eco/metal_spares_REVISION.txt``).
Lengths are the routed wire of the gate's output net in um, base and final.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Reads
     - Takes
     - Length
     - RTL (patched ``wcmp_apb.sv``)
   * - ``write_select``
     - ``spare_g22_inv_0``
     - ``_04092_`` (``!apb_pwrite``)
     -
     - 76.8, 76.7
     - ``apb_pwrite``, lines 95 to 96
   * - ``read_select``
     - ``spare_g22_buf_0``
     - ``_04092_``
     -
     - 94.9, 95.9
     - ``!apb_pwrite``, lines 96 and 106
   * - ``address_4``
     - ``spare_g22_inv_1``
     - ``_02595_`` (``!apb_paddr[4]``)
     -
     - 1.7, 1.6
     - line 95
   * - ``write_error_n``
     - ``spare_g22_aoi22_0``
     - ``net2567``, ``net2566``, ``address_4`` (``paddr[6]``, ``[5]``, ``[4]``)
     -
     - 1.0, 1.0
     - ``read_only_write``, line 95
   * - ``command_low_n``
     - ``spare_g22_nand2_0``
     - ``net2564``, ``net2563`` (``paddr[3]``, ``[2]``)
     -
     - 0.3, 0.3
     - ``write_only_read``, line 96
   * - ``command_read``
     - ``spare_g22_nor2_0``
     - ``command_low_n``, ``net2567``
     -
     - 0.4, 0.4
     - line 96
   * - ``read_error_n``
     - ``spare_g22_nand2_1``
     - ``command_read``, ``_02595_``
     -
     - 2.1, 2.0
     - line 96
   * - ``access_ok``
     - ``spare_g22_mux_0``
     - ``write_select``, ``write_error_n``, ``read_select``, ``read_error_n``
     -
     - 74.3, 75.5
     - ``!access_error``, line 97
   * - ``core_ok``
     - ``spare_g17_mux_0``
     - ``_02606_`` (``hit_core``), ``access_ok``
     - ``_07728_/A`` from ``_02606_``
     - 41.2, 40.9
     - lines 112 to 113 and 130
   * - ``take_n``
     - ``spare_g17_nand2_1``
     - ``_06966_``, ``_02608_`` (setup phase, out of reset; no orphan)
     -
     - 68.0, 68.8
     - the IDLE and START branch, line 128 on
   * - ``local_write_n``
     - ``spare_g17_nand2_0``
     - ``write_select``, ``_04027_`` (``hit_id || hit_core_state``)
     -
     - 66.4, 64.5
     - ``read_only_write``, line 95
   * - ``low_page``
     - ``spare_g22_nor2_1``
     - ``_02597_``, ``_02604_`` (``paddr[11:8]``, ``[7:4]`` nonzero)
     -
     - 1.1, 1.1
     - ``hit_revision``, line 90
   * - ``low_page_drive``
     - ``spare_g22_buf_1``
     - ``low_page``
     -
     - 90.8, 98.2
     - line 90
   * - ``outside_page``
     - ``spare_g21_nand2_1``
     - ``low_page_drive``, ``_02600_`` (``paddr[1:0]`` zero)
     -
     - 0.1, 0.1
     - line 90
   * - ``revision_low``
     - ``spare_g21_nor2_0``
     - ``outside_page``, ``net2563``
     -
     - 1.4, 1.4
     - line 90
   * - ``revision_hit``
     - ``spare_g21_mux_0``
     - ``revision_low``, ``net2564``
     -
     - 2.5, 2.5
     - line 90
   * - ``revision_read_n``
     - ``spare_g21_nand2_0``
     - ``revision_hit``, ``read_select``
     -
     - 67.1, 67.8
     - lines 91 and 106
   * - ``revision_read``
     - ``spare_g21_nor2_1``
     - ``take_n``, ``revision_read_n``
     -
     - 0.5, 0.5
     - line 133
   * - ``read_data_n``
     - ``spare_g17_inv_1``
     - ``_04101_`` (the old ``prdata_q[0]`` D)
     -
     - 1.9, 1.9
     - lines 106 to 107
   * - ``read_data``
     - ``spare_g17_oai22_0``
     - ``read_data_n``, ``take_n``, ``revision_read_n``
     - ``u_apb.prdata_q[0]`` D from ``_04101_``
     - 32.4, 33.4
     - lines 106 to 107
   * - ``slave_error_n``
     - ``spare_g17_inv_0``
     - ``_07304_`` (the old ``pslverr_q`` D)
     -
     - 65.5, 63.6
     - line 133
   * - ``slave_error``
     - ``spare_g21_oai22_0``
     - ``slave_error_n``, ``revision_read``, ``take_n``, ``local_write_n``
     - ``u_apb.pslverr_q`` D from ``_07304_``
     - 46.4, 46.4
     - line 133

``core_ok`` replaces the core-register decode at the one gate that forms
``hit_core && !core_down && !bad_code``. So a read-only write of a core
register or a read of OP_CMD takes the old path of an access that the core
does not take: no request starts, and the access ends at once with
``apb_pslverr``, because it is not local. ``slave_error`` sets the error of
a local read-only write and clears it for a REVISION read. ``read_data``
sets bit 0 of the read data for a REVISION read, whose other bits the old
logic already loads with zero.

Routing
-------

The change reroutes 40 nets in each revision: the 22 new outputs, 15
existing nets that gained or lost a pin, and the tie nets of groups 17, 21
and 22. The other 18,464 (base) and 18,366 (final) routed nets were held
as special wiring, and the router found no violation after its last
iteration. The new wiring is 1,441 um (base) and 1,445 um (final) on M2 to
M4.

In the base revision, ``net2563`` (``apb_paddr[2]`` after its input
buffer) ran on M5 and M6 in release 1.4. It gains two pins, so it is routed
again on M2 to M4, and its old shapes leave V4, M5, V5 and M6. No other
changed net had wires above M4, in either revision.

GDS layers that differ from release 1.4, by ``scripts/gds_layers.py``
(``build/metal/REVISION/handoff/gds_layers.txt``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Base
     - Final
     - Reason
   * - V1, M2, V2, M3, V3, M4
     - differs
     - differs
     - the changed nets' new wiring and the old wiring that it replaces
   * - V4, M5, V5, M6
     - differs
     - same
     - the old wires of ``net2563``
   * - M1 and every other layer
     - same
     - same
     - no cell moved, and the spares' pins are reached from M2

A first pass took each gate's spare by distance alone, with no group
named. x0.33 and x0.5 gates then drove wires of 70 um to 100 um between
groups, and the sign-off ``electrical`` check found seven pins over the
320 ps slew limit at SS. The worst was ``spare_g21_nand2_1/A`` at 785 ps,
behind a NOR2xp33 that drove 97 um. The gate list now names the group where
that would happen, and two spare buffers drive the longest wires. The check
then passed in the draft run.

.. image:: ../doc/images/metal_change_base.png

The changed nets of the base revision in red, over M1 to M4, drawn by
``make metal-engine`` (``scripts/metal_picture.py``). The APB registers lie
where the wires from the three groups meet, north of the channel.

Timing of the new paths
-----------------------

Every path through the spares in use, in both modes and at SS, TT and FF
(``reports/metal_paths.rpt``), meets setup and hold with room. The
tightest are into ``u_apb.prdata_q[0]``. Its setup is the end of the
crossing from ``clk``, bounded to one ``clk`` period (671 ps at SS).

.. list-table::
   :header-rows: 1

   * - ``prdata_q[0]`` D, ps
     - Base 1.4
     - Base 1.5
     - Final 1.4
     - Final 1.5
   * - bound slack SS (from ``response_data[0]``)
     - +511.5
     - +297.3
     - +521.1
     - +281.5
   * - bound slack TT
     - +562.9
     - +425.9
     - +569.0
     - +415.8
   * - bound slack FF
     - +590.7
     - +499.0
     - +594.4
     - +492.4
   * - hold FF (from ``apb_paddr[2]``)
     - +21.5
     - +91.7
     - +16.3
     - +91.2

Every other new path has over 4 ns of setup at SS. The least hold is
+90.2 ps at FF (base) and +91.0 ps (final). No path needs a hold delay, so
no spare buffer serves as one.

The engine's worst figures, timed by the router's timer on the extraction
with the partitions' views. Release 1.4 is read the same way from its
layout.

.. list-table::
   :header-rows: 1

   * - ps
     - Base 1.4
     - Base 1.5
     - Final 1.4
     - Final 1.5
   * - setup SS
     - +38.3
     - +38.7
     - +43.5
     - +43.3
   * - setup TT
     - +120.9
     - +121.2
     - +134.0
     - +133.9
   * - hold FF
     - +8.9
     - +8.9
     - +9.4
     - +9.7

At sign-off (the changed engines' configurations, against release 1.4's
release runs) the engine's setup at SS reads +38.4 ps against +38.6 ps in
the base revision, and +51.7 against +53.7 ps in the final one. Hold at FF
reads +8.5 against +8.7 ps and +9.4 against +9.3 ps. The final revision's
setup falls by 2.0 ps, over the 1 ps that the change allows itself, on the
path that was already its worst, from ``u_crossing.cmd_addr[4]`` to
``u_registers.cmd_rdata[26]``. No cell on it changed and its wires are
held, so the loss lies in its extraction beside the new wires in the north
strip. It was not traced further. Flat timing (``make metal-flat-timing``)
keeps +12.2 ps of setup at SS in both revisions, and its hold at FF falls
from +9.8 to +9.0 ps (base) and from +10.1 to +9.1 ps (final), on ``clk``
registers outside the change.

No clock net is routed again, but the new wires run beside the ``pclk``
tree in the north strip. At SS the mean ``pclk`` arrival at the engine's
own registers, from which the port budgets count, moves from 127.5 to
129.1 ps in the base revision, and the mean ``clk`` arrival moves from 398.5
to 398.6 ps. Written from the changed layout, the constraints therefore
name other reference registers with arrivals within a picosecond of 1.4's.
``make metal-views`` finds them otherwise equal line by line, and the
hand-off keeps release 1.4's constraint files.

Equivalence
-----------

The project's own equivalence run (``tools/equiv.py``) proved the layout
netlist of each changed engine equal to the synthesis of its patched RTL,
register by register, with ``scan_en`` held at 0. On release 1.4's base
netlist the same run fails with 51 points that differ, among them the
request operand registers (``u_crossing.request_wdata``), which a
read-only write no longer loads.

Testbench
---------

The patch adds the access checks to the engine testbench and runs them at
the end of the ``apb_reset`` run, so the 12 runs of the design description
stay as they are. The checks cover:

* a write to each of the 23 read-only words, with its value unchanged;
* a read of OP_CMD;
* REVISION, also during and after a core reset;
* read-only writes set up at edges 1 to 4 of an APB reset release, during
  each reset and after each release;
* 60 random steps under lookup and load-sample traffic.

On the changed RTL all 12 runs pass in Verilator in both revisions. On
release 1.4's RTL the ``apb_reset`` run fails with 275 errors, and
``core_reset`` fails too::

   ERROR [apb_reset] cycle 7501: read of 008 ended with apb_pslverr
   ERROR [apb_reset] cycle 7501: local register 008 reads 00000000, expected 00000001 under mask ffffffff
   ERROR [apb_reset] cycle 21569: write of 000 ended without apb_pslverr
   ERROR [apb_reset] cycle 22031: write of 030 waited 4 cycles
   [apb_reset] 275 errors

An access set up on edge 2 of an APB reset release ends with one wait
state. Release 1.4 behaves so, and a metal-only change must keep it. The
first checks expected no wait state there, and the engine interface now
states the wait state.

Mutants
-------

The sign-off mutant draw of the changed engines (54 mutants over every
module) touched ``wcmp_apb.sv`` three times but none of the new lines. So
``make access-mutants`` mutates the new lines alone: ten mutants, each run
through the patched ``apb_reset`` run. The first run caught nine. The
survivor dropped ``!access_error`` from the request start, so a refused
access still reached the core's crossing, while the APB side answered as
it should. The core ignores such a write or read, so only timing showed
it: a CTRL read set up right after the refused access waited 7 cycles
against 3 after a quiet period. The bench now requires at most one cycle
more, and all ten mutants fail it. ``make access-mutants-fails`` sees the
check fail on a mutant that swaps the operands of ``access_error``, which
no run can tell apart.

Not checked
-----------

* The standalone run ``+test=access`` repeats the checks from power-on,
  outside the sign-off list, and is run by hand only.
* Edge 2 of the release is checked for four kinds of access, at one phase
  of ``presetn`` against ``pclk``.
* The crossing's idleness after a refused access is judged by timing
  alone, with no traffic, with a margin of three cycles.
* RESULT_LO and RESULT_HI after a core reset have no specified value, and
  are not compared.
