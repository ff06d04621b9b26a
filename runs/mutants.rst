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
     - caught
     - ``rebalance``
   * - ``handoff_idle``
     - 85
     - ``flush_state == FLUSH_IDLE`` stuck at 1 in ``handoff``
     - handoff
     - caught
     - ``rebalance``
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

12 of 13 mutants are caught, with part 2 of the ``rebalance`` case added
(see 'Fills across a word edge' below). The whole check took 44 s and 40 s
of wall time in two runs (``make shadow-mutants``, six threads, RTL
unchanged since commit 3a82dc9), against 37 s before part 2 on the same
machine. First errors, from
``mutants.tsv``::

   byte_write    ERROR [back_to_back] cycle 24028: fold 0: the second group's move did not commit
   mask_first    ERROR [rebalance] cycle 52344: MOVE_COUNT stays 00000004, expected 00000006
   word_compare  ERROR [rebalance] cycle 33507: MOVE_COUNT stays 00000001, expected 00000002
   handoff_idle  ERROR [rebalance] cycle 33507: MOVE_COUNT stays 00000000, expected 00000002
   merge_mask    ERROR [rebalance] cycle 33507: MOVE_COUNT stays 00000000, expected 00000002

Before part 2, ``mask_first`` and ``merge_mask`` failed only in the later
parts of ``rebalance`` (cycle 41659). ``merge_mask`` now fails part 2 first.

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

Fills across a word edge
~~~~~~~~~~~~~~~~~~~~~~~~

``word_compare`` and ``handoff_idle`` survived the first check. Every fill
of the six runs with visits either stayed within a word, or crossed a word
edge where no visit's choice depended on the later words (the fill of 528
to 551 in ``rebalance``). A burst that ends on the first or second bucket of
a new word, so that the word waits for the flush of the one before, came
only in the ``lookup`` run, which starts no visit.

Part 2 of the ``rebalance`` case (``model/gen_cases.py``) now runs before
any other fold. Groups 5 and 6 each cover buckets B to B+15 (B of 704 and
736). Both words are filled with the target, member 45, in two fills, and
one fill of B to B+8 then gives the source, member 44, the first word and
bucket B+8. In group 5, lookups make B to B+6 busy, and in group 6, bucket
B+3 is written to member 46, which is down. After one fold the reference
model moves 711 and 744 to member 45. The testbench waits for MOVE_COUNT
00000002 and reads MOVE_STATUS with bucket 744, member 45 and a commit,
then looks up every bucket of both groups.

================ ============================= ============================
Mutant           Map after the fills           At the ports
================ ============================= ============================
``word_compare`` B+8 written into the first    group 6 makes no move,
                 word, the second all target   MOVE_COUNT stays 00000001
``handoff_idle`` first word left on the        neither group moves, member
                 target, B+8 the source's      44 holds its last bucket,
                 only bucket                   MOVE_COUNT stays 00000000
================ ============================= ============================

The map contents were read from the shadow map's macro writes and visit
reads, printed from a copy of the mutated RTL in the ``rebalance`` run. That
copy was only used for this and is not kept.

Part 2 adds about 11,000 cycles to the run (34,845 before, 45,769 after),
and the run still takes under 1 s in the simulator. The bench of every level
passes in both revisions with the new vectors (``--only lock,design,bench``,
sign-off 1.6d), and so do ``make four-state four-state-fails``, ``make
shadow-mutants-fails`` and the model's tests.

The part is placed before the other folds because of ``word_compare``.
With it, the fill of 528 to 551 leaves words 67 and 68 unwritten, and in the
four-state simulation the last visit of group 2 in part 5 stops after it has
read word 67 as unknown, so no later visit is made. A part at the end of the
run would then fail for that reason, not for its own. Part 2 runs before
group 2 has a source, and its failure comes from the map contents above.

Open survivor
~~~~~~~~~~~~~

``read_busy`` survives, and no port-visible test within the twelve runs was
found whose expected result follows from the Engine interface. The RTL stays
as it is.

``read_busy``
   A visit's read is served in the cycle in which the first copy of a burst
   reaches an idle shadow map, so the read misses that write. The write is
   still stored, and each pass of a visit fetches its words again, so only
   that visit's choice can differ. A copy that the top accepted before it saw
   ``visit`` reaches the map before the visit's first read, as the Engine
   interface requires ('Rebalancer partition ports'), because the visit
   waits eight cycles after its pulse before it reads. A write accepted after
   the pulse clears the candidate valid bit, so the move ends stale whatever
   the visit picked. The interface leaves open which
   bucket a visit offers when the table changes during it, and how long a
   round takes. The stale candidate in MOVE_STATUS and the cycle of the next
   group's table write are therefore the only effects, and neither has a
   defined value. The sweep first proposed for it would pin both to this RTL,
   one cycle of the flush at a time, so it was not added. A bench that drives
   the shadow map alone, with a read asked for in the cycle of a write to the
   same word, would show the mutant in a few cycles.

The shadow map's own testbench now catches it (next section).

Shadow map mutants with the unit testbench
------------------------------------------

The shadow map's behaviour where reads and writes meet is stated in the
specification ('Shadow map'), and ``tb/wcmp_shadow_map_tb.sv`` checks the
module alone against it. ``tools/shadow_mutants.py`` now runs each mutant
through that bench first (``make shadow-unit``, under a second) and then
through the twelve engine runs. A mutant is caught when either bench fails,
and ``mutants.tsv`` records which bench caught it and the first error of
each. Before the mutants, the unmutated module must pass both benches. The
row ``shadow-mutants-read_busy`` was taken out of ``signoff/pending``.

The run is on commit d804dcf of release 1.3, whose RTL is that of release 1.2::

   make shadow-mutants SHADOW_MUTANT_THREADS=6

::

   shadow_mutants: [12/13] read_busy: caught by unit
   shadow_mutants: read_busy: caught by unit
   shadow_mutants:   unit first error: ERROR [shadow] cycle 6150: word 0 read as b21ad0d14fc50121, expected b21ad0d14fc5014f, asked for at cycle 6147 (exit 1)
   shadow_mutants: 13 of 13 mutants caught, wall 44 s, table in build/checks/shadow-mutants/mutants.tsv
   shadow_mutants: PASS, every mutant caught

``read_busy`` fails the first directed case of the unit bench. At cycle
6147 the bench writes byte 0 of word 0 into an idle map and asks for word 0
in the same cycle. The mutant takes the read at once and returns byte 0 as
``21``, the value of the fill, instead of the new ``4f``. The bench also
reports that the read was taken in the cycle of a write. The engine runs
still pass with it, for the reason given above.

Every other mutant fails both benches. The engine runs that fail each
mutant are those of the 'Result' table above, with the same first errors.
First errors of the unit bench, shortened (word 0 reads after the fill
expect ``b21ad0d14fc50121``):

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Mutant
     - Caught by
     - First error of the unit bench
   * - ``byte_select``
     - both
     - cycle 4102, word 0 read as ``xxb2xxd0xx4fxx01``
   * - ``byte_write``
     - both
     - cycle 4102, word 0 read as ``xxxxxxxxxxxxxxb2``
   * - ``mask_set``
     - both
     - cycle 4102, word 0 read as ``xxxxxxxxxxxxxx21``
   * - ``mask_first``
     - both
     - cycle 6154, word 0 read as ``b21ad0d14fc55a4f``, expected
       ``b21ad0d14fc5014f``
   * - ``word_compare``
     - both
     - cycle 4102, word 0 read as ``0a80354ebfc25a1c``
   * - ``handoff_idle``
     - both
     - cycle 6598, word 101 read as ``fe92ac972df0e429``, expected
       ``29c616b6c9d0c929``
   * - ``handoff_word``
     - both
     - the module's assertion (line 122), then at cycle 4102 word 0 read
       as ``xx1ad0d14fc50121``
   * - ``collect_clear``
     - both
     - cycle 4105, no answer to the read of word 0 asked for at cycle 4099
   * - ``flush_merge``
     - both
     - cycle 4102, word 0 read as all ``x``
   * - ``flush_write``
     - both
     - cycle 4102, word 0 read as all ``x``
   * - ``merge_mask``
     - both
     - cycle 6154, word 0 read as ``0a80354ebfc25a4f``, expected
       ``b21ad0d14fc5014f``
   * - ``read_busy``
     - unit bench
     - cycle 6150, word 0 read as ``b21ad0d14fc50121``, expected
       ``b21ad0d14fc5014f``
   * - ``read_bank``
     - both
     - cycle 5126, word 256 read as ``a84306c88cfd589d``, expected
       ``63c64c41c5bcaf97``

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine bench alone
     - With the unit bench
   * - mutants caught
     - 12 of 13
     - 13 of 13
   * - ``make shadow-mutants``, wall, six threads
     - 44 s and 40 s
     - 44 s and 49 s
   * - ``make shadow-mutants-fails``, wall
     - not recorded
     - 7.5 s and 7.0 s, ``merge_bank`` survives both benches
   * - ``make shadow-unit``, wall
     - none
     - 0.1 s to 0.2 s, 39,117 cycles, 2,324 reads checked

``make shadow-unit-fails`` passes: with ``+wrong_expect`` the bench reports
exactly one error, the inverted bit of the first read, and exits 1. A
failing control run was also seen to fail the check with exit 2, with a
copy of the bench that always expects the wrong value. The unit bench
passes with seeds 1, 2, 3, 77 and 12345 in the simulator, and in Verilator
from random register and memory contents. It does not reset the map in
mid-traffic or raise ``scan_en``.
