Partition models against flat timing
====================================

The engine's layout and its sign-off time each slice and the rebalancer
through the Liberty model that the partition's hand-off writes, one for
each corner. Flat timing links the same engine over the partitions' routed
netlists and extractions instead. The models must give, on every boundary
pin, the clock-pin-to-pin delays of the routed partition at SS and FF. You
compare them with::

   make model-check THREADS=4

which runs ``scripts/model_check.tcl`` once for each corner. Each session
links the engine twice on its own netlist and extraction
(``6_eco.v``, ``6_eco.spef``), first over the models and then over the
partitions' ``6_eco.v`` and ``6_eco.spef``, and times both with the engine's
constraints in ``func`` on built trees. ``scripts/model_check.py`` then
prints the largest difference for each partition and class and fails on a
missing or unreadable table. ``make model-check-fails`` shows it failing on
the planted faults of ``tests/cases/model_check_bad``.

Measurement
-----------

Flat timing has no timing node at a partition pin, because that pin is a
hierarchical one. The timer gives it the arrival of one leaf pin of the
net, usually the engine's driver, so the wire up to the pin is lost. Every
figure is therefore taken at leaf pins that both views have in common:

============== ============================================================
Class          Figure, in ps
============== ============================================================
clk-to-out max latest arrival at the engine's loads of an output, less the
               late clock arrival at the engine's last buffer ahead of
               ``clk``
clk-to-out min earliest arrival at those loads, less the early clock
               arrival at that buffer
setup          clock period plus the early clock arrival at that buffer,
               less the required time at the engine's driver of the input
               on the worst setup path from ``clk`` through the pin
hold           required time at that driver on the worst hold path, less
               the late clock arrival at that buffer
============== ============================================================

The engine's tree cancels out, and the engine's wires on both sides of the
pin are part of both views. Each difference is flat less model, so a
negative figure on clk-to-out max or on setup means that the model is
pessimistic. Each table ``build/model_check/REVISION/model_check_CORNER.txt``
also gives the clock buffer's arrival in both views, and
``flat_CORNER.txt`` and ``model_CORNER.txt`` give the pins and path ends
behind every figure.

Results
-------

Base revision, on layouts that put a delay-balance buffer
(``clkdelay_balance_*``) ahead of each partition's ``clk`` pin. Each of the
3,873 boundary pins of the four slice copies and the rebalancer gives two
figures. Largest difference in ps, with its pin:

.. list-table::
   :header-rows: 1

   * - Partition
     - Class
     - SS
     - FF
   * - slice
     - clk-to-out max
     - -0.74, ``u_slice3/lk1_rsp_member[1]``
     - -0.54, ``u_slice0/sts_act_data[22]``
   * - slice
     - clk-to-out min
     - +0.34, ``u_slice1/lk0_rsp_tag[2]``
     - -0.34, ``u_slice0/sts_act_data[13]``
   * - slice
     - setup
     - -0.34, ``u_slice1/ctl_addr[1]``
     - +0.86, ``u_slice3/lk1_req_key[203]``
   * - slice
     - hold
     - +0.09, ``u_slice2/scan_in[2]``
     - +0.08, ``u_slice1/ctl_data[31]``
   * - rebalancer
     - clk-to-out max
     - -0.61, ``act_word[5]``
     - -0.49, ``act_word[5]``
   * - rebalancer
     - clk-to-out min
     - +0.32, ``scan_out[6]``
     - -0.28, ``act_word[5]``
   * - rebalancer
     - setup
     - -0.56, ``ld_member[2]``
     - +0.27, ``ld_member[0]``
   * - rebalancer
     - hold
     - +0.77, ``ld_member[2]``
     - +0.51, ``ld_member[2]``

No difference reaches 5 ps, so none needs a cause of its own. The
residues come from the models' tables, which interpolate over the clock
pin's slew and the output's load, and from the wire inside the partition
between a pin and its first cell. On the largest clk-to-out figure at SS,
the model's arc reaches the pin 0.94 ps after the slice's output buffer
drives it in flat timing::

       Cap    Slew   Delay    Time   Description
   model
      1.32   16.53  462.02  663.18 v u_slice3/lk1_rsp_member[1] (wcmp_slice)
   flat
      1.32   16.83   56.18  662.24 v u_slice3/output1969/Y (BUFx2_ASAP7_75t_R)

A copy of the SS slice model with 10 ps added to the arcs of
``lk0_rsp_valid`` and taken from the checks of ``lk0_req_valid`` read
-10.9 and -9.5 ps on the output and +10.0 ps on the input, on all four
copies, so the check sees a model error of that size. The output's figures
also show that the engine's constraints derate the models' arcs by their
5%, as they derate the partitions' cells in flat timing. The worst path
through every boundary pin begins or ends at a register, so the 10% SRAM
derate of the partitions' own constraints, which the engine's constraints
leave out, plays no part. Every worst path through an input starts at the
same pin in both views, so its reconvergence pessimism is the same. The
engine's clock buffers ahead of the partitions arrive within 0.18 ps of
each other in the two views.

Fourteen pins have no timing in either view: ``scan_en`` and
``test_mode`` of every copy, which case analysis holds, and the
rebalancer's ``cand_result[1:0]`` and ``cfg_data[33:32]``, which no cell
inside it reads. The two sessions took 10 s in all.

Not checked
-----------

The table measures at the engine's driver and loads, so it leaves out how
a model's pin capacitance and output slew change the engine's own cells.
Compared by hand once, the driver of the rebalancer's ``ld_member[2]`` is
2.4 ps slower with the model (56.2 against 53.8 ps at SS), because the
model lumps the 9.9 fF of wire inside the rebalancer into the pin's
10.1 fF, which flat timing sees behind the wire's resistance. No other
driver differs by more, and the slews at the loads differ by at most
1.6 ps. Only ``func`` at SS and FF was run, and only the base revision.
