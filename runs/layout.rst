First full layout pass
======================

Every level of the base revision was taken from its synthesized netlist
through scan stitching, clock tree synthesis, global and detailed routing,
fill and GDS, and each partition's hand-off views were written from its
routed database. You get the runs below with::

   make finish-engine THREADS=4

which builds the slice and the rebalancer first, writes their views and then
lays out the engine on them. Timing is read after each stage at SS in the
functional mode and at FF for hold, with the constraints' derates. After
routing it is read on parasitics extracted with the platform's rules.

Results
-------

==========  ======  =========  ========  ========  ========  =========  ======  =========
Level       Cells   Cell area  Setup SS  Hold FF   Hold      Overflow   Router  Longest
                    um2        ps        ps        buffers   tracks     DRC     chain
==========  ======  =========  ========  ========  ========  =========  ======  =========
slice       20,464  2,918      +14.8     +9.2      4,388     0          0       176
rebalancer  33,384  5,860      +10.8     +4.6      3,817     0          0       208
engine      13,513  1,715      +4.0      +10.3     2,155     0          0       146
==========  ======  =========  ========  ========  ========  =========  ======  =========

Cells leave out taps and fill. The engine's figures are its own cells, timed
against the partitions' routed timing models. No antenna rule applies in
ASAP7, and no net was left unrouted. The whole flow-ci target, both
revisions' synthesis included, took 3 minutes 23 seconds at 8 threads.

Scan
----

Every register is a scan flop except twelve in the engine. The eight
synchronizer first stages stay plain and off the chains:

* ``u_crossing``: the first stages of ``u_request_sync``,
  ``u_acknowledge_sync``, ``u_hold_sync`` and both bits of ``u_state_sync``
* ``u_apb_reset_sync.first_stage`` and
  ``u_reset_tree.u_release_sync.first_stage``
* ``u_reset_tree.u_assert_sync.first_stage``, stage 3 of the core reset

Four registers with an asynchronous reset have no scan twin in the kit and
stay off the chains too: ``u_apb_reset_sync.second_stage``,
``u_reset_tree.u_release_sync.second_stage`` and both stages of
``u_apb.u_core_reset_capture``.

The chains are stitched by location after global placement, one clock per
chain, each running down one strip of the die and back up so that both ends
lie near the north pins. ``scripts/scan_shift.py`` traces every chain of the
routed netlists from ``scan_in`` to ``scan_out``, through the partitions at
the engine, and checks the clock, the scan enable and the chain length:

.. code-block:: text

   scan_shift: wcmp_slice: 16 chains, 2807 flops, longest 176
   scan_shift: wcmp_rebalancer: 40 chains, 8312 flops, longest 208
   scan_shift: FAIL wcmp_rebalancer: longest chain 208 is over 200 flops
   scan_shift: wcmp_engine: 118 chains, 21371 flops, longest 208

The rebalancer had 8,312 registers for its 40 scan ports, so no stitching
kept its chains to 200 flops. The RTL now gives it 48 ports, and the engine
126 in all. Laid out again with them, every chain passes:

.. code-block:: text

   scan_shift: wcmp_rebalancer: 48 chains, 8312 flops, longest 174
   scan_shift: wcmp_engine: 126 chains, 21371 flops, longest 176
   scan_shift: PASS

On ``tests/cases/scan_shift_broken.v``, whose second chain
is cut, the script fails as it should.

What was decided
----------------

SRAM pins off the track grid
   The first route stopped before it began::

      [ERROR DRT-0073] No access point for ...u_macro/rdata_out[0] (fakeregfile_128x64).
      2392 pins have none

   The SRAM pins lie on M4 at 0.06 um above the macro origin, and the
   floorplan placed the macros 0.54 um apart, off the 0.048 um M4 track
   pitch. Macro origins are now rounded onto that grid, and the gaps are
   0.576 um in the slice and 1.056 um in the rebalancer.

SRAM clocks
   With the SRAM clock pins left on the net, the tree builder gives them a
   tree of their own. They are taken off before the tree is built and put
   back afterwards. Three ways of putting them back were tried on the slice:

   ===================================  =========  =========  ============
   SRAM clock pins                      Setup SS   Hold FF    Hold buffers
                                        ps         ps
   ===================================  =========  =========  ============
   on the nearest leaf net              -35.2      -16.2      3,600, at the
                                                              repair's limit
   own buffer beside a leaf buffer      -8.6       +2.2       3,852
   own buffer one level above           +16.1      +7.3       3,781
   ===================================  =========  =========  ============

   Two pins of 25 fF each slowed a leaf to 155 ps, and the clock gates behind
   it came 150 ps late. With a buffer of their own at leaf level the SRAMs
   were clocked 80 ps after their registers, which cost the read paths. Fed
   one level above the leaves, an SRAM is clocked about 100 ps before its
   registers, which gains on both its read paths and the hold of its inputs.

Hold cells
   The platform's weak-cell pattern also bars the HB delay cells. They are
   freed for hold repair alone, and a second hold pass follows the slew
   repair of long hold chains.

Fill
   Fill cells must match the threshold implant of their neighbours (DPL-0050
   for LVT), so the fill list holds each flavour's two fillers. No decap is
   placed, because decap placed after routing can break spacing to wires.

Routed timing
   The router's extraction reaches the timer only through a SPEF, so the
   route stage writes ``5_route.spef`` and reads it before it reports.

Engine clock tree
   The engine's tree reaches the partitions' clock pins at 40 to 70 ps and
   the top's own registers at about 385 ps at SS, against the partitions'
   own insertion of 261 ps. The top's registers therefore come about 50 ps
   after the partitions' registers, which costs setup on the control bus and
   adds hold buffers on the status return (2,155 in the top).

Sign-off
--------

One whole ``signoff run`` was made on each level's layout, one at a time,
the slice first, which was run twice. Excerpts are in ``runs/signoff/``.
Every timing, placement, routing, grid, DRC and LVS check passed at all three
levels:

==========  ========  ========  ==========  ==========  ==========  ==========
Level       Setup     Hold      Clock skew  Port skew   IR drop     Verdict
            ps        ps        ps          ps          %
==========  ========  ========  ==========  ==========  ==========  ==========
slice       +20.3     +9.0      23.3        16.4        1.67        FAIL
rebalancer  +13.4     +5.6      25.0        12.4        0.51        FAIL
engine      +20.2     +10.5     6.6         2.6         2.57        FAIL
==========  ========  ========  ==========  ==========  ==========  ==========

The slice's first run could not build the bench, because its configuration
lacked the model of the rebalancer's SRAM, which the engine's bench holds.
With the model named, the second run left three failures. The static drop
is 1.67% on VDD and 1.62% on VSS at the activity macros in the north band,
against the slice's share of 0.8%, at 160 mW for the slice. The partition
grid of M5 and M6 straps every 5.4 um must be made denser there. The
gate-level runs fail in ``u_hub.slices_agree`` on the synthesized netlist as
on the routed one, and 20 of 30 mutants are caught.

The rebalancer's drop is 0.51%, within its share, and it failed only on what
its RTL and bench decide: two inputs it never reads, coverage (64% of lines), mutants (2 of 30) and a gate-level run in
which ``u_hub.slices_agree`` fails from seeds 1 and 3 on the synthesized
netlist as well as the routed one.

The engine's whole run took 27 minutes, 25 of them in DRC, and was run
alone. Besides its bench's coverage and mutants, ``apb_penable``, which the
RTL never reads, the partitions' failing runs (levels) and a ``macros`` list
in ``design.json`` that lacks the two partitions, it failed on its own
layout in two checks:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 81 s
           fail port_buffers: 3160 ports meet logic with no buffer or pad between
   FAIL  ir           1 of 2 items passed, 524 s
           fail drop/VSS: 2.5681 % (at most 2.2), 18 mV at u_rebalancer (166.104, 103.113)

The lane ports run straight to the slices' pins, 2 um away, because no rows
lie under the partitions. A buffer for each of the 2,912 lane ports needs a
band of rows between the south edge and the partition row (about 2.16 um,
which the north strip can give up), and the top's own ports need
``port_buffers`` on. That changes the floorplan of the plan, so it is left
for the next pass. The VSS drop is the rebalancer's whole current at its
centre, while VDD stays within its share. The bump grid puts a VSS bump
column at x = 165.7 um, over the rebalancer, so the path from there down to
the rebalancer's VSS pins is the first place to look.

Not checked
-----------

The sign-off runs above were made before the RTL gave the rebalancer 48
scan chains and before the bench's hub assertions waited for the reset pin,
and before the flow held the engine's five plain flops in LVT (repair had
moved them to RVT). The layouts were built again with all three, and routed
with the results below, but no whole sign-off has run on them yet:

==========  ========  ========  ============
Level       Setup SS  Hold FF   Hold margin
            ps        ps        met
==========  ========  ========  ============
slice       +14.8     +9.2      no (10 ps)
rebalancer  +3.1      +9.5      no (10 ps)
engine      +13.8     +3.6      no (10 ps)
==========  ========  ========  ============

Only the base revision was laid out. The engine's timing rests on the
partitions' timing models, and flat timing across the levels was not run.
The hold buffers are a fifth of the slice's cells, and where they sit was
counted only by the last load of each chain (macro inputs, scan inputs and
data pins), not traced to its cause. ``apb_penable`` is not read by the RTL,
so the engine has an input that drives nothing.
