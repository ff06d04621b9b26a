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
