Mutants at the engine and the rebalancer
========================================

The sign-off command's mutant check draws mutants of the RTL and runs the
engine testbench on each, after a run with no mutant on. At the engine and
the rebalancer that first run failed::

   error run: with no mutant on, run test=back_to_back of wcmp_engine_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR [back_to_back] cycle 24028: fold 0: the second group's move did not commit

Cause
-----

The runner builds its own netlist of the RTL. In it the shadow map's byte
write at a variable position (``collect_data[8*write_byte +: 8]`` in
``wcmp_shadow_map.sv``) writes byte 0 only, so a move's result reached the
wrong member. The testbench passes on the same RTL in the sign-off bench
check and in the simulator, and with that one line written as a loop over
constant byte positions the runner's netlist passes too. The fault is the
runner's, and the line was left as it is.

Fix
---

The configurations of the engine and the rebalancer list ``wcmp_shadow_map``
under ``[[mutants.keep]]`` with that reason, so the runner simulates the
module as written and draws no mutant inside it. The check then judged both
levels (``--only mutants``, sign-off 1.6d):

========== ==================== ==================== ==========
Level      All mutants          Control mutants      Bar
========== ==================== ==================== ==========
engine     28 of 30 (93.3%)     18 of 20 (90%)       85%, 70%
rebalancer 29 of 30 (96.7%)     17 of 20 (85%)       85%, 70%
========== ==================== ==================== ==========

Better tests for survivors
--------------------------

Three survivors could be shown at the engine's ports and got checks:

* ``request_take`` stuck at 1 at the member state's request register
  (engine). The listed reason, that no other request comes while one waits,
  was wrong: a move's decision reloads the copy bus while a WEIGHT_WR waits
  for the member state's port. The ``average`` run now races a WEIGHT_WR
  against a move in twelve trials and reads the weight back.
* ``act_index == bucket[11:6]`` stuck at 1 in the group visit (rebalancer).
  The ``rank`` run's new group 43 needs a second activity word read before
  its candidate is known.
* ``~scan_en`` stuck at 1 in a descriptor register file's write enable
  (slice). The ``core_reset`` run ends with a scan window, in which writes
  sent with ``scan_en`` high must be dropped.

The rest, with the reason no run can show them, are listed in the test plan
(``tb/README.rst``, 'Mutants that no run catches').

Swap sum of the final revision
------------------------------

In the final engine's check on commit c388dde, mutant 4 survived. It inverts
bit 65 of a constant in ``swap_sum[0]`` of lane ``lk11`` (``wcmp_hash.sv``
line 57, as patched)::

   4,all,survived,,"...wcmp_hash.sv:57: bit 65 of a constant inverted in '^(address_difference & (MASKS[b][ADDR_A_LSB +: ADDR_W] ^ MASKS[b][ADDR_B_LSB +: ADDR_W]))', in the logic of u_slice1.g_lane1.u_lane1.u_hash.swap_sum (Yosys's $reduce_xor, pin A, bit 65 of 128)"

That input is a constant 0, so the mutant inverts hash bit 0 of every swapped
lookup in ``lk11``. The ``lookup`` run's symmetric groups have counts of 4096
and 8, which drop the low hash bits, and only one swapped key reached
``lk11``. Part 16 of the run now looks up both directions of flows on every
lane in two symmetric groups of counts 3000 and 4095, with hashes that move
to another result when any one bit is inverted. The test plan gives the
analysis (``tb/README.rst``, 'Swap sum of the symmetric hash').

The final engine's check was run again alone with the new vectors
(``--only mutants``, 4 threads, sign-off 1.6d, 412 s). Mutant 4 fails the
``lookup`` run with four errors on lane 3, the first of them::

   ERROR [lookup] cycle 58153: lane 3 group 28 bucket 2873 sampled at 58144: member 28 status 0, expected 29/0

============================ ==================== ====================
Final engine                 All mutants          Control mutants
============================ ==================== ====================
before, commit c388dde       27 of 30 (90%)       19 of 20 (95%)
with part 16 of ``lookup``   28 of 30 (93.3%)     19 of 20 (95%)
============================ ==================== ====================

Every other mutant of the draw has the same verdict and the same catching
run as before. Mutants 16 and 26 (all) and 110 (control) still survive, for
the reasons in the test plan. The bench of every level passes in both
revisions with the new vectors (``--only lock,design,bench``).
