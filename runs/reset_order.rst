Request order after a core reset
================================

Release 1.7 mends two defects of release 1.6 in the engine's release
sources and lays the engine out again on the unchanged partitions. The
sources are the revision's RTL and testbench with ``eco/metal.patch``,
``eco/core_reset.patch`` and ``eco/reset_order.patch``.

Cause
-----

Release 1.6 resynchronized the APB side's capture of a core reset, so the
APB side sees a core reset from the third ``pclk`` edge after ``rst_n``
falls. An access set up at the first or second edge still raises its
request. On the ``clk`` side, ``armed`` was cleared by the crossing's reset
and set again as soon as the request was seen low. After a short pulse the
crossing's reset is over within a few ``clk`` cycles, before that request
arrives, so the core side took the request after its own reset and ran it.
The configuration registers were then at their reset values, and an OP_CMD
write of MOVE or TABLE_WR wrote bucket 0 with member 0, which the recovery
in the integration notes does not undo. With ``pclk`` stopped across a core
reset the same happened at every clock ratio to an access set up on the
first edges after the restart.

The APB side's hold (``core_hold``) was also cleared by an APB reset. At
equal clock periods an APB reset during a short core reset could then let
CORE_STATE read ready before the core's reset had run its course.

The hub's move-table checks looked back with ``$past(..., k)`` for up to six
edges and were disabled only at the edge where they were evaluated. A hub
reset of three edges that began and ended inside that window left the
look-back standing, and ``decide_on_time`` stopped a legal run.

Fix
---

``eco/reset_order.patch`` changes three files.

* ``wcmp_crossing.sv``: after a core reset the core side sets ``hold_seen``
  once it sees the APB side's hold (``hold_core``), and ``armed`` only once
  ``hold_seen`` is set and the request is low. ``core_ready`` also waits for
  ``armed``. The APB side drops a request at the edge at which it raises
  the hold and raises no new one until the core has shown ready again, so a
  low request after the hold is never the low before a request that the
  APB side raised on edge 1 or 2.
* ``wcmp_apb.sv``: the hold is set by either view of a core reset, the
  resynchronized capture or the synchronized reset state of the crossing,
  and cleared only when the ready state is low while that reset state shows
  the core out of reset. No APB reset clears it. The core's reset reaches
  the crossing five ``clk`` edges after the fall, so at equal clock periods
  the hold could otherwise end before the crossing's reset began, and the
  core side would never see it.
* ``wcmp_hub.sv``: two age registers carry each LOCK and DECIDE forward for
  six edges, and the checks read them. A hub reset clears them, so it ends
  the check of the move that it cuts. The checks stay on through every
  core reset and stop only in shift, as before.

Runs
----

The unit testbench's new set (``+scenarios=order``, 720 scenarios at five
ratios of ``pclk`` to ``clk``, with ``presetn`` overlapping the core reset
and with ``pclk`` stopped, ``tb/README.rst``) and the engine testbench's
runs ``reset_command`` and ``reset_lock`` ran in the simulator on the
sources of both releases.

========================== ============================== =========================
Run                        Release 1.6                    Release 1.7
========================== ============================== =========================
unit bench, default set    54 of 54 pass                  54 of 54 pass
unit bench, order set      88 of 720 fail                 720 pass, 126 requests at
                                                          the core after its reset
``reset_command``          18 errors, BENCH FAIL          BENCH PASS, 18 trials
``reset_lock``             ``decide_on_time`` fails at    BENCH PASS, hub reset at
                           LOCK+1, +2 and +3, exit 1      LOCK+1 to LOCK+7
========================== ============================== =========================

Lines from the release 1.6 runs::

   ERROR [apb-reset] W/10:0.671/e1busy/early/0.3ns: core performed EPOCH write (a50001bd) 23.253 ns after the fall, after its reset from 3.794 to 5.136 ns
   ERROR [reset_command] cycle 13656: TABLE_WR sampled at edge 1 after a 0.35 ns pulse falling 8.1 ns before it: bucket 0 returned member 0 in 16 of 16 lookups, expected member 20
   ERROR [reset_command] ...: MOVE_STATUS 00000071 MOVE_COUNT 00000001 show an operation on bucket 0
   ERROR: build/release16/base/rtl/wcmp_hub.sv:317: [ProcAssertFail] concurrent assertion failed
          Scope: wcmp_engine_tb.dut.u_hub.g_move_table[5].g_decide.decide_on_time

Release 1.5 fails 14 of the order set's ``presetn`` scenarios at equal
clock periods, from the hold cleared by the APB reset.

Each part of the fix was seen to matter: the release 1.7 RTL without
``hold_seen`` fails the same 82 scenarios as release 1.6 in which the core
performs a cut access, and without the synchronized reset state in the
hold CORE_STATE never reads ready in some scenarios. Without ``armed`` in
``core_ready`` every scenario still passes, so that term is not shown to be
needed by any run. The forward checks fire on a hub whose DECIDE comes one
edge late (``decide_on_time`` in the ``move`` run), as the old ones did.

The ``core_reset`` run of the sign-off list ends with both new runs' trials,
since the bench may have twelve runs at most. The hub reset monitor
(``make reset-lock``) reads the hub's bus and reset beside the bench and
reported three-edge hub resets at LOCK+1 to LOCK+7. With the pulses aimed
two edges late in a scratch copy of the bench it failed, naming LOCK+1 and
LOCK+2 as missing.

Layout and sign-off
-------------------

The engine was synthesized from the release sources of both revisions and
laid out by the same flow in under three minutes a revision. The hub's
checks are not synthesized, so their change left the netlists and
layouts byte-identical. The whole sign-off run of each revision's engine
was made with ``--record`` at commit 2b56090, as ``make signoff RECORD=1``
runs it, and every own sign-off script of ``make signoff`` was run in each
revision. The partitions did not change, and their runs are release 1.6's.

=============================== ============= ============= ============= =============
Engine                          Base 1.6      Base 1.7      Final 1.6     Final 1.7
=============================== ============= ============= ============= =============
synthesized cells               7,368         7,076         7,368         7,076
placed cells                    15,304        15,755        15,659        14,961
setup at SS, flow after ECO     +45.6 ps      +41.3 ps      +44.9 ps      +44.2 ps
setup at SS, sign-off           +50.3 ps      +51.7 ps      +52.1 ps      +47.2 ps
hold at FF, sign-off            +8.8 ps       +7.0 ps       +8.1 ps       +8.3 ps
flat setup at SS                +12.2 ps      +12.2 ps      +12.2 ps      +12.2 ps
flat hold at FF                 +10.1 ps      +8.8 ps       +8.7 ps       +10.1 ps
lane results, flat setup at SS  +51.2 ps      +36.1 ps      +51.0 ps      +54.6 ps
IR drop                         1.44%         1.44%         1.46%         1.46%
power at TT                     679.5 mW      679.5 mW      687.5 mW      687.4 mW
mutants, all and control        28/30, 19/20  27/30, 19/20  28/30, 19/20  27/30, 19/20
sign-off run                    17 min        125 min       16 min        132 min
=============================== ============= ============= ============= =============

The change adds one register, ``hold_seen`` on ``clk`` (1,846 against
1,845), and takes the APB reset off ``core_hold``. Synthesis gave 292
fewer cells in the base engine, and the flow's repair placed 451 more. The base
engine's worst hold at FF, +7.0 ps at sign-off and +8.8 ps flat, is at the
load sample register ``u_load_ingress.rb_ld_valid``, under the flow's
10 ps repair margin and above the specification's bar of 0 with 8 ps of
uncertainty. The lane results lost 15 ps of flat setup in the base
revision and still meet their budget.

The sign-off runs took seven times as long as release 1.6's, almost all in
building the testbench for the bench, coverage, mutant, activity and
gate-level checks. The run record 'Release runs from a clean checkout',
'Release 1.7', gives the cause: one file of the testbench's build, compiled
as optimized code since release 1.7.

The mutant draw of the base engine holds one new survivor,
``!request_core`` stuck at 1 in the arming term. It cannot change a run,
because the APB side drops its request at the edge at which it raises the
hold and both cross with the same two stages (``tb/README.rst``, 'Mutants
that no run catches'). The unit testbench's two sets pass on it too.

Own scripts, each revision: ``checks``, ``scan-check``, ``scan-sim``,
``scan-sim-fails``, ``four-state``, ``shadow-mutants``, ``check-spares``,
``check-views``, ``check-scan-description``, ``flat-timing``,
``model-check``, ``handoff``, ``access-mutants``, ``apb-reset`` and
``reset-lock`` all passed. ``make reset-order-fails``, ``make
reset-runs-fails`` and ``make apb-reset-fails`` passed as well.

Not checked
-----------

The release runs from a clean checkout are in the run record 'Release runs
from a clean checkout', 'Release 1.7'. The hold census (``make
hold-cells``) was not run again.

No run has the core carry out a cut access before its own reset, which the
interface allows, so that outcome of the rules is unexercised. The unit
bench models no metastability and holds back no register in the order set.
Placements in the engine testbench are aimed from a probe and measured only
by the monitor, which the sign-off runs do not build.
