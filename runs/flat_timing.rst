Flat timing of the engine
=========================

The engine's own timing, in its layout flow and at sign-off, reads the
partitions through their hand-off Liberty views, so it leaves out the paths
inside them and models their boundary arcs. The flat run links the three
levels' routed netlists into one design and reads each level's extraction
onto its own instances, the slice's on all four copies. You run it with::

   make flat-timing THREADS=4

which runs ``scripts/flat_timing.tcl`` once for each mode and corner, each
in a session of its own, on the ECO stage's netlists and parasitics
(``6_eco.v``, ``6_eco.spef``) with the engine's constraints on built trees.
Each run writes ``build/flat_timing/REVISION/flat_MODE_CORNER.rpt``, with
the worst slack of the paths that start and end in each level, and of those
that cross between levels. Release 1.0 to 1.3 ran ``func`` and ``shift`` at
SS and FF, four sessions in 34 seconds; from release 1.4 on it runs TT as
well, six sessions in 36 seconds.

Results
-------

Base revision, the layouts on the outlines of the run record 'Outlines for
the utilization targets' (commit 5f86f3d), slice in ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, func, SS
     - Hold, func, FF
     - Own run
   * - inside a slice
     - +14.4
     - +11.9
     - +14.4 and +11.9
   * - inside the rebalancer
     - +9.5
     - +10.4
     - +9.5 and +9.1
   * - inside the engine's top logic
     - +33.8
     - +11.0
     - +25.7 and +11.0
   * - engine into the slices
     - +66.1
     - +24.9
     - not separate
   * - slices into the engine
     - +30.0
     - not in the worst 20,000
     - not separate
   * - engine into the rebalancer
     - +166.1
     - +20.7
     - not separate
   * - rebalancer into the engine
     - +26.2
     - not in the worst 20,000
     - not separate
   * - worst
     - +9.5
     - +10.4
     -

In shift mode every path meets setup by more than 5.1 ns, and hold is
+30.4 ps at SS and +10.4 ps at FF. The own-run column gives the level's
setup at SS and hold at FF after its ECO stage, from the flow's report
check.

Every level's own worst setup path is also its worst path in the flat
design. The engine's own worst setup path is a port path timed against its
full budget, which flat timing replaces by the real partition, so the top's
internal worst of +33.8 ps shows instead. Hold inside the rebalancer reads
1.3 ps better flat than alone, and no partition's hold reads worse flat.
The boundary paths keep at least 20 ps of hold and 26 ps of setup.

The final revision (``make flat-timing REVISION=final``) gives +9.5 ps of
setup at SS, in the rebalancer, and +10.4 ps of hold at FF, also in the
rebalancer. Inside a final slice setup is +21.2 ps and hold +11.4 ps, and
the top's logic has +43.3 ps and +11.3 ps. In shift mode setup is met by
more than 5.2 ns, and hold is +30.4 ps at SS and +10.4 ps at FF.

Release 1.0
-----------

The clean-checkout runs of commit b579c4f (run record 'Release runs from a
clean checkout') end with ``make flat-timing`` in each revision, on layouts
byte-identical to the ones above. Each mode and corner ran in a session of
its own. Beside them stand the engine's own figures from the same commit's
whole sign-off runs, which read the partitions through their hand-off views.
Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base, flat setup and hold
     - Base, engine's own
     - Final, flat setup and hold
     - Final, engine's own
   * - ``func``, SS
     - +9.5 and +30.4
     - +29.5 and +32.1
     - +9.5 and +30.4
     - +48.3 and +32.4
   * - ``func``, FF
     - +155.2 and +10.4
     - +158.3 and +10.7
     - +155.1 and +10.4
     - +165.6 and +10.9
   * - ``shift``, SS
     - +5123.6 and +30.4
     - +5143.4 and +32.1
     - +5225.9 and +30.4
     - +5234.5 and +32.4
   * - ``shift``, FF
     - +5554.5 and +10.4
     - +5563.2 and +10.7
     - +5606.1 and +10.4
     - +5610.3 and +10.9

The flat reports are the same files, byte for byte, as those of the runs
above. The flat worst setup path in ``func`` lies inside the rebalancer in
both revisions. The engine's own worst is a load-sample port path timed
against its full budget, which the flat run replaces by the real partition.
The flat hold at FF is 0.3 ps (base) and 0.5 ps (final) under the engine's
own, and no figure is negative.

Release 1.1
-----------

The clean-checkout runs of release 1.1 (run record 'Release runs from a
clean checkout', 'Release 1.1') end with ``make flat-timing`` in each
revision, on the layouts with spare cells, decap and the monitor window.
Each mode and corner ran in a session of its own. Beside them stand the
engine's own figures from the same whole sign-off runs. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base, flat setup and hold
     - Base, engine's own
     - Final, flat setup and hold
     - Final, engine's own
   * - ``func``, SS
     - -7.3 and +29.4
     - +7.5 and +31.8
     - +16.0 and +29.4
     - +29.4 and +33.4
   * - ``func``, FF
     - +149.9 and +10.9
     - +146.5 and +11.1
     - +150.7 and +10.9
     - +160.0 and +10.9
   * - ``shift``, SS
     - +5137.2 and +29.4
     - +5155.1 and +31.8
     - +5268.9 and +29.4
     - +5282.8 and +33.4
   * - ``shift``, FF
     - +5568.8 and +10.9
     - +5576.6 and +11.1
     - +5631.6 and +10.9
     - +5638.0 and +10.9

The base revision's flat worst setup misses by 7.3 ps, on the lane result
``lk21_rsp_tag[8]`` of ``u_slice2``::

   404.0  404.0   clock network delay (propagated)
     0.0  404.0 ^ u_slice2/g_lane1.u_lane1.u_substitute.rsp_tag[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
    38.6  763.1 ^ output5555/Y (BUFx2_ASAP7_75t_SL)
   355.2 1026.2   clock network delay (propagated)
         1027.1 ^ u_slice3/u_lane0.u_activity.write_full$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -270.0  757.1   output external delay
          -7.3   slack (VIOLATED)

The next four paths also end on slice 2's lane results, at -6.9 to
-5.8 ps, and the other slices' results keep at least +5.3 ps. The flat path
launches at 404.0 ps inside the slice and carries six hold cells of the
engine's own level (about 120 ps), which the engine's hold repair put on
the lane results for their minimum output budget. Its output budget counts
from a slice register whose clock arrives at 355.2 ps. The engine's own
sign-off times the slice through its model and reads +58.0 ps on
``lk21_rsp_tag[8]`` (its worst setup, +7.5 ps, is a load-sample path). So
the sign-off command does not see the miss, and it is listed in the README
as a known limitation. Hold repair that leaves the lane results' setup
alone, judged with flat timing, is the likely fix.
The final revision's flat worst is +16.0 ps, inside the rebalancer's band
multiplier. Hold is met flat in both revisions, at +10.9 ps.

Release 1.2
-----------

Release 1.2 counts the port budgets from the mean clock arrival of the
engine's own registers, the reference of the engine's sign-off, in place of
the mean over every register of the linked design (``flow/reference.tcl``),
and each report gives that reference and the clock arrival at the
registers on the engine's port paths by level. ``make flat-timing`` now
fails on a negative slack, a missing report or an unparsed line unless
``signoff/pending`` lists the miss. The layouts are those of the sign-off
record runs of release 1.2 (run record 'Clock reference across the
hierarchy'). Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base, setup and hold
     - Final, setup and hold
   * - ``func``, SS
     - +14.7 and +18.4
     - +13.2 and +23.5
   * - ``func``, FF
     - +171.2 and +10.1
     - +164.3 and +10.0
   * - ``shift``, SS
     - +5134.9 and +18.4
     - +5132.0 and +23.5
   * - ``shift``, FF
     - +5562.8 and +10.1
     - +5569.4 and +10.0

The worst setup path lies inside each slice in both revisions
(``u_substitute.live_7[2]``, the same figure on all four copies, against
+15.7 ps in the slice's own sign-off). The lane results keep +39.9 ps
(base) and +50.9 ps (final) at SS, and the load samples and the paths
between the levels keep more than +30 ps. Hold is met with 10 ps at FF in
every level. Run on the layouts of release 1.1, the same script reads
+4.9 ps on ``lk21_rsp_tag[8]``, where the mean over every register had given
-7.3 ps.

Release 1.3
-----------

Release 1.3 narrows the slices and the rebalancer, keeps every partition's
west edge and every engine port in place, and repairs the slices' request
input hold on routed wires only (run records 'Outlines for the utilization
targets', 'Release 1.3', and 'Request input hold on routed wires'). The
layouts are those of the sign-off record runs of release 1.3. Worst slack
in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base, setup and hold
     - Final, setup and hold
   * - ``func``, SS
     - +7.6 and +23.5
     - +12.2 and +24.2
   * - ``func``, FF
     - +150.3 and +10.1
     - +165.4 and +10.1
   * - ``shift``, SS
     - +5003.4 and +23.5
     - +4963.6 and +24.2
   * - ``shift``, FF
     - +5492.7 and +10.1
     - +5475.0 and +10.1

The worst setup path of the base revision is the load sample input
``ld_member[6]``, on the engine's own registers (+7.6 ps, release 1.2
+20.8 ps), and that of the final revision lies inside the rebalancer
(``u_bands.second_minus_first[45]``, +12.2 ps). The lane results keep
+44.4 ps (base) and +53.6 ps (final). The reference, the mean clock arrival
of the engine's own registers, is 392.8 ps at SS and 235.0 ps at FF (base)
and 343.3 and 208.6 ps (final). Every register on an engine port path lies
within 21.0 ps of it at SS and 7.3 ps at FF.

The same script was also run once at TT in ``func`` mode, outside ``make
flat-timing``, for the reference at TT that the integration notes give
(291.9 ps base, 257.0 ps final). It read setup +101.2 ps and hold +15.7 ps
(base), and +127.7 and +15.0 ps (final).

Release 1.4
-----------

Release 1.4 lays out the engine again on release 1.3's partitions, with
the load samples' hold left off global routes and 45 ps of setup in hand in
the engine's ECO stage (run record 'Load sample hold and the engine's
setup'), and ``make flat-timing`` now times TT too. The layouts are those
of the sign-off record runs of release 1.4. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Base, setup and hold
     - Final, setup and hold
   * - ``func``, SS
     - +12.2 and +23.5
     - +12.2 and +24.2
   * - ``func``, TT
     - +118.8 and +15.5
     - +136.3 and +15.0
   * - ``func``, FF
     - +161.4 and +9.8
     - +172.0 and +10.1
   * - ``shift``, SS
     - +5025.5 and +23.5
     - +4967.7 and +24.2
   * - ``shift``, TT
     - +5333.0 and +15.5
     - +5296.5 and +15.0
   * - ``shift``, FF
     - +5499.9 and +9.8
     - +5476.6 and +10.1

The worst setup path of both revisions lies inside the rebalancer
(``u_bands.second_minus_first[45]``, +12.2 ps base). The engine's own
registers keep +36.0 ps (base, ``ld_load[1]``; release 1.3 +7.6 ps) and
+47.3 ps (final), and the lane results +48.4 ps (base) and
+53.1 ps (final). The worst hold at FF is an engine register,
``u_crossing.request_addr[9]`` in the base revision (+9.8 ps). The reference
is 392.5, 291.7 and 234.9 ps at SS, TT and FF (base) and 343.9, 257.5, 209.0 ps
(final). Every register on an engine port path lies within 19.9 ps of it at
SS, 9.5 ps at TT and 6.4 ps at FF in the base revision, and within
17.9 ps at SS, 10.9 ps at TT and 6.8 ps at FF in the final.

Not checked
-----------

The timer links the fill and tap
cells as empty boxes, which do not take part in timing.
