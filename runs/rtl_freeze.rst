RTL changes called for by the layout
====================================

Three RTL changes followed from layout and sign-off runs before the RTL was
frozen at commit fbfa45d. Each is recorded in its own commit as well.

Rebalancer scan chains
----------------------

The first full pass stitched the rebalancer's 8,312 scan flops into the 40
chains that its ports allowed, and the longest chain held 208 flops against
the limit of 200::

   scan_shift: FAIL wcmp_rebalancer: longest chain 208 is over 200 flops

The rebalancer now has 48 scan ports and the engine 126 (commit c00a467).
The second pass stitched chains of at most 174 flops.

Hub assertions from a random start
----------------------------------

The netlist simulations of sign-off start from random register states. The
hub's move-table assertions were disabled by the hub's own reset input,
which comes from a register and can read high for the few edges before the
core reset reaches it, so ``u_hub.slices_agree`` fired at 2 ns from seeds 1
and 3. The assertions now also wait for the engine's reset pin (commit
9cb8fbc).

APB enable
----------

Once the engine buffered its ports, the routed flow's report check failed::

   check_flow: engine constraints: There is 1 unconstrained endpoint. apb_penable
   check_flow: FAIL engine: There is 1 unconstrained endpoint.

The APB slave took every access on ``apb_psel`` and never read
``apb_penable``, so the port's buffer drove nothing. The slave now ends an
access phase whose setup phase it did not see (one that began in an APB
reset) at once with ``apb_pslverr``, as the interface states, and all ten
testbench runs pass (commit fbfa45d).

Changes after freeze
--------------------

After the RTL freeze at fbfa45d, only the changes below were made, each for
the failing report it names.

Rebalancer assertions from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's netlist simulation in sign-off (the slice's netlist beside the
RTL of the rest) failed from seeds 1 and 2::

   fail synth/test=lookup: fails from seed1, seed2 ... wcmp_member_state.sv:154

The assertion that the top sends one request at a time was gated by the
rebalancer's own reset register, which can read low from a random power-up
for the edges before the core reset reaches it. The shadow map's assertion
on the flush had the same weakness. Both now start once a reset has been
seen, by a flag that only simulation reads. Synthesis sees no change.

Unwritten descriptors in the lookup run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the assertions mended, the same simulation failed in every seed and
with all ones::

   ERROR [lookup] cycle 24376: lane 4 group 73 bucket 0 sampled at 24367: member 21 status 1, expected 0/3

The lookup run looked up groups 73 and 127, whose descriptors it never
wrote, and expected the descriptor that an SRAM holds at zero. An SRAM holds
no known value from power-up, so the run was wrong, not the design. The
generator now writes those two descriptors before the upper-bank descriptors
that share their index (201 and 255), which also tests that those writes
leave the lower bank alone. With both changes the simulation passes from
every start state, 24 of 24 runs (--only gatesim at the slice).

Rebalancer assertions in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's new scan window shifts random data through the layout
netlists. In the engine's netlist simulation, with the top's netlist
shifting beside the rebalancer's RTL, the member state's assertion fired::

   fail final/test=core_reset: fails from seed1, seed2, seed3, ones: %Error: wcmp_member_state.sv:162: Assertion failed

Shift scrambles the top's registers, which then send requests of any kind,
and the rebalancer's own reset register. Both rebalancer assertions now stop
while ``scan_en`` is high and start again at the next reset. The flag is
read only by simulation, and synthesis sees no change.

Register access rules (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 changes the specification of the engine's register access: a
write to a read-only register and a read of OP_CMD end at once with
``apb_pslverr`` and never reach the core, and REVISION at 0x008 reads the
metal revision. This is a change of what the engine must do, made after its
base masks, not a fix for a failing report. The frozen RTL stays as it is,
and so do the testbench files, so that make still rebuilds release 1.4's
databases. The change is the patch ``eco/metal.patch``, which make applies
to a copy of each revision's sources (``build/metal/REVISION/rtl`` and
``tb``). It touches ``wcmp_apb.sv`` and ``wcmp_pkg.sv``, and adds the
access checks to the engine testbench. The changed engines' sign-off reads
that copy for its ``rtl`` check and bench, and the copy's synthesis is
their ``files.synth`` for ``equiv``. The run record 'Metal-only change of
the register access rules' gives the layout change.

Core reset capture and hub checks (release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 fixes a defect, so it changes the RTL after freeze. The APB
side's capture of a core reset, which ``rst_n`` sets at any time, fed the
request, state and response registers through logic. A reset falling near a
``pclk`` edge could reach them as different values at that edge, which can
hang the bus or end a cut read without an error. Zero-delay simulation and
static timing cannot show it. The unit testbench ``tb/wcmp_apb_reset_tb.sv``
does, and fails on release 1.5's sources in nine scenarios.

The fix is the patch ``eco/core_reset.patch``, applied after
``eco/metal.patch`` to a copy of each revision's sources
(``build/sources/REVISION``). In ``wcmp_apb.sv`` two ``pclk`` flops
(``u_core_reset_sync``) resynchronize the capture before any other use. In
``wcmp_hub.sv`` the move-table and slice-agreement checks, which were off
whenever the reset pin was low, start once the hub's own reset has been
seen and stop in shift, and the port ``checks_n`` gives way to ``scan_en``,
which only those checks read. The engine testbench's patched access check
reads CORE_STATE two ``pclk`` edges after the fall, since the APB side now
sees a core reset from the third edge. The engine is synthesized and laid
out again from these sources. The slices and the rebalancer do not change.
The run record 'Core reset seen from the APB side' gives the runs.

Request order after a core reset and forward hub checks (release 1.7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 fixes two defects of release 1.6, so it changes the RTL after
freeze again. With the resynchronized capture, the APB side sees a core
reset from the third ``pclk`` edge after the fall, and it still raises a
request for an access set up at the first or second edge. After a short
pulse the core side had seen the request low during its own reset and was
armed again, so it took that request after the reset and ran it with the
configuration registers at their reset values. An OP_CMD write of TABLE_WR
or MOVE then wrote bucket 0 with member 0, which survives the recovery that
the integration notes give. Separately, the hub's move-table checks looked
back over up to six edges, so a hub reset that began and ended inside that
window left the look-back standing and stopped the simulation of a legal
run.

The fix is the patch ``eco/reset_order.patch``, applied after
``eco/core_reset.patch``. In ``wcmp_crossing.sv`` the core side arms only
once it has seen the APB side's hold after its reset and then the request
low, and reports ready only once armed. In ``wcmp_apb.sv`` either view of a
core reset (the resynchronized capture or the synchronized reset state)
sets the hold, and no APB reset clears it. In ``wcmp_hub.sv`` the checks
look forward from LOCK and DECIDE under the same ``disable iff``, so a hub
reset ends the attempt. The engine testbench gains the runs
``reset_command`` and ``reset_lock``, which fail on release 1.6's RTL, and
the unit testbench a scenario set at several clock ratios. The engine is
synthesized and laid out again. The slices and the rebalancer do not
change. The run record 'Request order after a core reset' gives the runs.
