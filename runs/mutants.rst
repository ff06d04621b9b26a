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

Shadow map mutants
------------------

Because the sign-off draw keeps ``wcmp_shadow_map`` as written, a short
check of the project stands in for it. ``tools/shadow_mutants.py`` applies
hand-chosen mutants of ``rtl/wcmp_shadow_map.sv``, one at a time, each to a
copy of the RTL in ``build/checks/shadow-mutants/``. It then runs the
twelve runs of the engine testbench (the plusargs in ``design.json``, with
``+period_ns=0.671``) on each copy in the simulator. A mutant is one
operator, condition, constant or register bit stuck or inverted, described
as the sign-off draw describes its own, and is written in the script as a
text substitution on one line. You run the check and its self-test with
make:

.. code-block:: sh

   make shadow-mutants          # 13 mutants, 12 runs each
   make shadow-mutants-fails    # one mutant that no run can show, which must survive

Every run must first pass with no mutant on. A mutant is caught when a run
prints ``BENCH FAIL`` or an ``ERROR`` line, exits non-zero, or is still
running after 60 s. The check fails with exit 2 when a substitution does
not match exactly once on its line, a file is missing, a variant does not
elaborate or a run ends without a verdict. A survivor fails it with exit
1. The verdicts, with the runs that failed and the first error of each
mutant, are written to ``build/checks/shadow-mutants/mutants.tsv``.

The simulator runs four-state. Its twelve runs on the RTL took 13.7 s of
CPU, against 36.6 s in its two-state build, so four-state is kept. Three
simulations run at a time, with two threads each (``tools/README.rst``).

Result
~~~~~~

The six runs with visits of the rebalancer are ``back_to_back``,
``average``, ``rebalance``, ``stale``, ``protocol`` and ``rank``. The other
six never read the shadow map.

.. list-table::
   :header-rows: 1
   :widths: 14 6 34 12 10 24

   * - Mutant
     - Line
     - Change
     - Part
     - Verdict
     - Runs that fail
   * - ``byte_select``
     - 83
     - ``write_bucket[0]`` stuck at 0 in ``write_byte``
     - byte position
     - caught
     - the six with visits, first ``back_to_back``
   * - ``byte_write``
     - 99
     - ``write_byte`` stuck at 0 in ``collect_data[8*write_byte +: 8]``
     - byte position
     - caught
     - the six with visits, first ``back_to_back``
   * - ``mask_set``
     - 101
     - the value after ``if (same_word) begin`` stuck at 0
     - byte mask
     - caught
     - the six with visits but ``rank``, first ``back_to_back``
   * - ``mask_first``
     - 104
     - bit 1 of the constant inverted in ``8'd1 << write_byte``
     - byte mask
     - caught
     - ``rebalance``
   * - ``word_compare``
     - 84
     - ``write_word == collect_word`` stuck at 1
     - word compare
     - survived
     - none (open)
   * - ``handoff_idle``
     - 85
     - ``flush_state == FLUSH_IDLE`` stuck at 1 in ``handoff``
     - handoff
     - survived
     - none (open)
   * - ``handoff_word``
     - 85
     - ``!same_word`` stuck at 1 in ``handoff``
     - handoff
     - caught
     - every run but ``rank``, by the module's assertion only
   * - ``collect_clear``
     - 93
     - the value after ``end else if (handoff) begin`` stuck at 1
     - handoff
     - caught
     - every run, first ``workload`` (assertion)
   * - ``flush_merge``
     - 139
     - bit 1 of the value after ``FLUSH_READ: begin`` stuck at 0
     - flush sequence
     - caught
     - the six with visits, first ``back_to_back``
   * - ``flush_write``
     - 207
     - ``port_we`` after ``flush_state == FLUSH_MERGE`` stuck at 0
     - flush sequence
     - caught
     - the six with visits, first ``back_to_back``
   * - ``merge_mask``
     - 161
     - ``flush_mask[b]`` stuck at 1 in ``merged``
     - flush sequence
     - caught
     - ``rebalance``, ``stale``, ``protocol``
   * - ``read_busy``
     - 166
     - ``write_valid`` stuck at 0 in ``busy``
     - visit read
     - survived
     - none (open)
   * - ``read_bank``
     - 157
     - ``data_bank`` stuck at 0 in ``rd_selected``
     - macro select
     - caught
     - ``back_to_back``, ``stale``

10 of 13 mutants are caught. The whole check took 40 s and 43 s of wall
time in two runs (``make shadow-mutants``, six threads, on the RTL of
commit 3a82dc9), and its self-test 6 s and 7 s. First errors, from
``mutants.tsv``::

   byte_write   ERROR [back_to_back] cycle 24028: fold 0: the second group's move did not commit
   mask_first   ERROR [rebalance] cycle 41659: MOVE_COUNT stays 00000003, expected 00000004
   merge_mask   ERROR [rebalance] cycle 41659: MOVE_COUNT stays 00000003, expected 00000004

``byte_write`` is the fault of the sign-off runner's netlist, and it gives
the runner's error line exactly. ``handoff_word`` fails only the shadow
map's assertion that a new word never arrives during a flush. The checks of
every run pass with it. ``collect_clear`` fails the same assertion, and the
checks of the six runs with visits as well.

Self-test
~~~~~~~~~

``make shadow-mutants-fails`` runs the check on one mutant that no run can
show: ``flush_word[8]`` inverted where ``port_bank`` is loaded in
FLUSH_MERGE (line 223, ``merge_bank``). ``port_bank`` already holds the
flushed word's bank from the handoff, and the inverted value reaches
``data_bank`` only after the write. ``rd_selected`` is used only in
FLUSH_MERGE and READ_RETURN, each two cycles after a handoff or a visit
read has loaded ``port_bank`` again, so no output changes. The check
reports it as a survivor and exits 1, and the target passes on that.

Open survivors
~~~~~~~~~~~~~~

Three mutants survive. The RTL stays as it is, and each needs a better test.
The three also pass the six runs with visits in the two-state build, with
registers and memories starting at zero and at random values.

``word_compare``
   Every write of a burst is taken into the word being collected, so a fill
   that crosses a word boundary writes the members of the later words into
   the first one and leaves the later words unwritten. Such fills run in
   every run with visits but ``rank``, and no visit's choice depends on a
   later word. In the ``rebalance`` case, for example, the fill of buckets 528
   to 551 leaves words 67 and 68 unwritten, and the visits read them as
   unknown, while group 2's candidate is bucket 520 in word 65.

``handoff_idle``
   A collected word is handed to the flush while an earlier word is still
   being flushed, which loses the earlier word and writes the later one
   merged with the earlier word's old bytes. That needs a word waiting
   during a flush, which happens when a burst ends on the first or second
   bucket of a word. In all twelve runs it happens once, in the ``lookup``
   run (the fill over 4094 to 1), which starts no visit.

``read_busy``
   A visit's read is served in the cycle in which a write reaches an
   otherwise idle shadow map, so the read misses that write. No run has a
   write arrive in that cycle. A write that arrives after the visit's
   pulse also makes the candidate stale, so the only effects at the ports
   are the bucket that MOVE_STATUS reports for the stale candidate and the
   timing of the rest of the round.

Tests that would catch them, for the testbench:

* ``word_compare`` and ``handoff_idle``: a new part of the ``rebalance``
  case. Take a group over buckets B to B+15, with B a multiple of 8, a
  source S over its band, a target T under its band and a member D that is
  down. Fill B to B+7 and B+8 to B+15 with T in two fills, then fill B to
  B+8 with S in one fill, so that its last write is the first bucket of the
  second word, and write bucket B+3 to D. After the next fold the
  rebalancer must move bucket B+8 from S to T. MOVE_STATUS shows bucket B+8,
  member T and a commit, MOVE_COUNT[15:0] rises by one, and lookups on B+8
  return T, as the reference model gives. With ``word_compare`` the second
  word never receives B+8, every bucket of S in the map shares a word with
  D, and no move is made. With ``handoff_idle`` the first word keeps T and
  B+8 is the only bucket of S in the map, its last, so no move is made.
  A second such group, with B to B+6 made busy by lookups instead of the
  write of D, must move B+7. It shows ``handoff_word`` at the ports too,
  because that mutant loses B+7 from the map.
* ``read_busy``: a sweep of one TABLE_WR across a visit's fetch, one clock
  cycle a trial. In a round that visits group G1 and then group G2, the
  write turns G1's first idle source bucket b1 to the target, and the fold
  is moved by one cycle a trial, as the ``average`` run moves its gathering
  phase. In each trial MOVE_STATUS after G1's visit shows a stale
  candidate, b1 or the next source bucket b2, and a probe as in the
  ``back_to_back`` run gives the cycle in which G2's move writes the table.
  Near the fetch of b1's word in the last pass, consecutive trials must
  delay G2's write by 1, 2, 3 and 4 cycles against the trial before them,
  all with b2, and the next trial must give b1. A write that lands in the
  cycle of the fetch is waited for, one cycle to collect it and three to
  flush it. With the mutant the delay reaches only 3 before b1 appears.
  A bench that drives the shadow map alone would show the mutant in a few
  cycles, because a read asked for in the cycle of a write to the same
  word then returns the word without that write.
