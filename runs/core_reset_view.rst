Core reset seen from the APB side
=================================

Release 1.6 mends the APB side's view of a core reset, restores the hub's
own checks and corrects the engine's crossing declarations. The engine is
synthesized and laid out again from its release sources
(``build/sources/REVISION``, the revision's RTL and testbench with
``eco/metal.patch`` and ``eco/core_reset.patch``), on the unchanged
partitions.

Cause
-----

The APB side captures a core reset in ``u_core_reset_capture``, which
``rst_n`` clears asynchronously, so its output rises at any moment against
``pclk``. In release 1.5 that output went through ``core_down`` into the
request's D input and its operand clock gate, ``req_abort``, the next
state, ``pready_q``, ``pslverr_q``, ``prdata_q`` and ``core_hold``, with no
flop between. A reset that falls within a setup window of a ``pclk`` edge
reaches these registers through different logic and wire, so some take the
old value and some the new one. Zero-delay simulation and static timing
cannot show it.

* Case A: a CTRL write in its setup phase. ``state`` takes the new
  ``core_down`` and ends the write with an error, while ``request``, whose
  input path is longer, takes the old ``req_start`` and is set. Nothing
  clears it outside ``APB_WAIT``, and the core, whose reset cleared
  ``armed``, never acknowledges. The next core access waits in
  ``APB_START`` for ever.
* Case B: a TOLERANCE read waiting for the core. ``pready_q`` takes the new
  ``core_down`` and ``pslverr_q`` the old one, so the read ends without an
  error and with zero data.

The hub's move-table and slice-agreement checks were disabled by
``checks_n``, which the engine tied to the reset pin, so they were off for
edges 1 to 5 of every core reset, where a move is cut. The crossing entry of
``u_reset_tree.crossing_rst_n`` named no destination and described a
``pclk`` reset that the RTL does not have.

The APB reset's synchronizer, ``u_apb_reset_sync``, also asserts at any
moment and resets the ``pclk`` registers synchronously. A split at its
first edge is undone at the next, because it stays low for at least one
more edge. The only register that can differ for that one cycle is
``request``, and then it behaves as if the reset had fallen just after the
edge. That outcome the Engine interface already allows ('APB reset
alone'), so that synchronizer was left as it is.

Fix
---

``eco/core_reset.patch`` takes the capture through two ``pclk`` flops
(``u_apb.u_core_reset_sync``) before any other use, as stages 3 and 4 do on
the ``clk`` side. Every ``pclk`` register then takes one view of a core
reset at each edge, from the third edge after the fall. An acknowledge and
the reset cross with the same two stages, and in ``APB_WAIT`` the reset wins
a tie, so a waiting access ends without an error only if the core answered
it before the fall. A core-register access whose setup phase falls on edge
1 or 2 after the fall ends with an error after up to two wait states. The
Engine interface ('Core reset alone') states both.

The hub's checks start once the hub's own reset has been seen and stop in
shift, as the rebalancer's do, and ``checks_n`` gives way to ``scan_en``.
The engine testbench's patched access check read CORE_STATE at the first
edge after the fall and expected the reset bit. It now reads it two edges
later.

The ``rst_n`` crossing entry names its four destinations and declares four
stages, so the sign-off ``crossings`` check requires that each of the
capture's flops and of the reset tree's release synchronizer feeds the
next flop alone. ``crossing_rst_n`` is declared as a synchroniser crossing
into ``u_crossing.u_state_sync``.

Runs
----

``make apb-reset`` runs the unit testbench ``tb/wcmp_apb_reset_tb.sv``,
which holds one register's input path back by 50 ps (``tb/README.rst``,
'APB side under a core reset'). ``make apb-reset-fails`` runs it on
release 1.5's sources.

======================= ===================================== ======================
Sources                 Scenarios failed                      Result
======================= ===================================== ======================
release 1.5             9 of 54: A/request, A/pslverr_q and   ``BENCH FAIL``, 12
                        B/pslverr_q, each at -45, -20, -5 ps  errors
release 1.6             0 of 54, 540 accesses                 ``BENCH PASS``
======================= ===================================== ======================

Lines from the release 1.5 run::

   ERROR [apb-reset] A/request/-20ps: CTRL read hung, apb_pready low for 400 pclk cycles (request 1, state APB_START, req_idle 0)
   ERROR [apb-reset] A/pslverr_q/-20ps: CTRL write ended without apb_pslverr, but the core never performed it
   ERROR [apb-reset] B/pslverr_q/-20ps: TOLERANCE read ended without apb_pslverr with 00000000, where the core answered 00a50031

Release 1.5 with no path difference passes, and so does the worktree's
``rtl/`` of release 1.4 with none, while it fails the same nine scenarios
with one. The defect is therefore as old as the capture.

The sign-off ``crossings`` check with the new entries passes on the release
1.6 engine and fails on release 1.4's netlist, whose capture is the same as
release 1.5's::

   fail reset/rst_n: rst_n to u_apb.u_core_reset_capture.first_stage: stage 2 of 4
   (u_apb.u_core_reset_capture.second_stage) must feed one flip-flop of its own clock
   and nothing else, and feeds u_apb.core_hold, u_apb.prdata_q[0], u_apb.prdata_q[10] and 81 more

Every run of the engine testbench passes with the hub's checks on, in the
simulator and in the sign-off ``bench`` check, in both revisions, the
``core_reset`` run's resets between LOCK and the table write included.

Layout and sign-off
-------------------

The engine was synthesized from its release sources and laid out by the
same flow. ``make signoff RECORD=1`` at commit 7f77919 gave SIGNOFF PASS at
every level of both revisions, and every own script passed. The
partitions' recorded figures equal release 1.4's to the recorded digits.

=============================== ============= ============= ============= =============
Engine                          Base 1.4      Base 1.6      Final 1.4     Final 1.6
=============================== ============= ============= ============= =============
synthesized cells               6,969         7,368         6,969         7,368
placed cells                    15,215        15,304        15,117        15,659
setup at SS, sign-off           +38.6 ps      +50.3 ps      +53.7 ps      +52.1 ps
hold at FF, sign-off            +8.7 ps       +8.8 ps       +9.3 ps       +8.1 ps
flat setup at SS                +12.2 ps      +12.2 ps      +12.2 ps      +12.2 ps
flat hold at FF                 +9.8 ps       +10.1 ps      +10.1 ps      +8.7 ps
IR drop                         1.44%         1.44%         1.46%         1.46%
power at TT                     679.4 mW      679.5 mW      687.6 mW      687.5 mW
mutants, all and control        28/30, 19/20  28/30, 19/20  28/30, 19/20  28/30, 19/20
=============================== ============= ============= ============= =============

The access rules now come from synthesis rather than spare gates, which
adds about 400 cells in the APB block and around it. The two new flops run
on ``pclk`` with 10 ns of setup. The flat setup figure lies inside the
rebalancer and does not change. The final revision's flat hold at FF falls
to +8.7 ps at a load sample register of the top
(``u_load_ingress.rb_ld_load[7]``), under the flow's 10 ps repair margin but above the
specification's bar of 0 with 8 ps of uncertainty.

Not checked
-----------

The unit testbench holds back one register at one edge and models no
metastability. A split view at the request's operand clock gate was not
run. The metal-only change of release 1.5 and its scripts
(``flow/metal*.tcl``, ``scripts/def_hold.py``, ``eco/metal_gates.txt``) are
no longer built. They run at commit 9b92dc2.
