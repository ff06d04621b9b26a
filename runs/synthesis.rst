First synthesis
===============

Every level was synthesized with ``make synth`` at the slow corner (SS,
0.63 V, 100 C) against its functional constraints, with 4 threads. The slice
and the engine RTL were taken from the working tree before their first
commit, the rebalancer RTL at commit 58ba566, and the final revision from the
same tree with ``eco/final.patch`` applied. The engine was built with the two
partitions as black boxes, so its figures are the top's own logic.

Results
-------

The slack columns include the 5% derate and 20 ps of setup uncertainty.
WNS and TNS time the netlist as written with ideal clocks. The estimate is
the synthesis tool's own prediction after placement, which also buffers
long wires. Area includes the SRAM macros, given in parentheses.

============  ========  ======  =========  ======  ======  ======  =====  ===============  ======  ======  ========  =======
Level         Revision  Cells   Registers  Clock   Macros  LVT     SLVT   Area (macros)    WNS     TNS     Estimate  Runtime
                                           gates                          um2              ps      ps      ps        s
============  ========  ======  =========  ======  ======  ======  =====  ===============  ======  ======  ========  =======
slice         base      13,218  2,736      40      14      4,441   10.2%  5,825 (3,761)    -24.2   -221    +2.3      3
slice         final     15,935  2,770      40      14      5,774   8.3%   6,143 (3,761)    -24.5   -315    +5.0      3
rebalancer    base      25,493  8,312      264     3       11,464  11.8%  6,553 (2,064)    -41.2   -642    +0.7      6
engine (top)  base      7,692   1,843      4       5       2,111   2.2%   1,081            +8.8    0       +5.0      7
============  ========  ======  =========  ======  ======  ======  =====  ===============  ======  ======  ========  =======

The final patch changes only the lanes, so the rebalancer and the engine
netlists of the final revision equal the base ones. The engine's macro count
is its four slices and the rebalancer. Flops are LVT throughout (the only
flop cells are ``DFFHQNx1`` to ``DFFHQNx3``, and six ``DFFASRHQNx1`` in the
engine's reset synchronizers). SLVT stays at or below 11.8% of the standard
cells at every level, against the limit of 25%.

The levels are far below the plan. The four slices, the rebalancer and the
top give 85,000 synthesized cells against 275,000 placed instances. The
final revision adds 20.6% to the slice, where the plan expected 8%.

Slice lanes
-----------

``LANES`` was overridden for this measurement only, in ``build/slice/lanes1``:

======  ======  =========  ==================  ======
LANES   Cells   Registers  Area (macros) um2   Macros
======  ======  =========  ==================  ======
1       7,021   1,603      2,989 (1,881)       7
2       13,218  2,736      5,825 (3,761)       14
======  ======  =========  ==================  ======

Both are far below the estimate of 54,000 cells, and two lanes come nearest.

Worst paths by unit
-------------------

These are the worst endpoints of each pair of units, timed as written. All
lie within 7% of the period, so none needs a new pipeline stage, but each is
a place where placement will lose the little left.

============  ===============================================  ======  =========  ================================================
Level         Unit and path                                    Slack   Failing    Signals
                                                               ps      endpoints
============  ===============================================  ======  =========  ================================================
slice         ``wcmp_scale``, partial products of stage 3      -24.2   17         ``desc_2`` (fanout 15) and ``hash_2`` to
                                                                                  ``u_scale.product_high_3`` and ``product_low_3``
slice         ``wcmp_activity``, stale read of stage 5         -12.9   1          ``activity_word`` (slice) to
                                                                                  ``u_activity.read_stale``
slice         ``wcmp_activity``, hit mask                      -0.9    45         ``base_3`` to ``u_activity.write_mask``
slice final   ``wcmp_scale``, as in the base                   -24.5   19         as above
slice final   ``wcmp_lane``, last bucket of the range          -8.6    1          ``base_3`` to ``last_4``
slice final   ``wcmp_substitute``, member select               -5.0    8          ``u_substitute.position_7`` to ``new_member_8``
rebalancer    ``wcmp_multiplier`` in ``wcmp_bands``            -41.2   35         ``u_bands.u_multiplier.y_q`` (fanout 35) to
                                                                                  ``partial_low`` and ``partial_high``
rebalancer    ``wcmp_bands``, band compare                     -30.1   6          ``u_bands.kind`` to ``second_minus_first``
rebalancer    ``wcmp_group_visit``, activity cache             -21.4   2          ``u_group_visit.state`` to ``act_cache``
rebalancer    ``wcmp_accumulators``, fold                      -2.9    1          ``add_base`` to ``add_base``
engine        ``wcmp_sequencer`` to ``wcmp_hub``               +8.8    0          ``u_sequencer.state`` to ``u_hub.ctl_addr``
engine        ``wcmp_counters``, lane counters                 +12.4   0          ``u_counters.lookups`` increment
============  ===============================================  ======  =========  ================================================

Two sample paths from ``paths.txt``:

.. code-block:: text

   Endpoint g_lane1.u_lane1.u_scale.product_high_3[11]$_DFF_P_/D, slack -24.2
     101.7   101.7 v     15    12.2    77.2  g_lane1.u_lane1.desc_2[20]$_DFF_P_/CLK -> QN (DFFHQNx2_ASAP7_75t_L)
     ...     657.2   arrival, 633.0 required

   Endpoint u_bands.u_multiplier.partial_low[39]$_DFFE_PP_/D, slack -41.2
      72.5   147.3 ^     35    24.6   129.5  _38513_/A -> Y (INVx2_ASAP7_75t_SL)
     ...     680.4   arrival, 639.2 required

Settings found on the way
-------------------------

The first trial on a lone lane, with the hash written as a CRC loop over the
key, missed the clock by 2,389 ps: the loop stayed a chain of XOR gates a key
long. Rebuilding its parity networks as trees met the estimate with half the
cells. The hash has since been rewritten as a mask and a reduction for each
bit, which synthesizes the same way without the setting, so the script does
not carry it.

The first slice run reported -261 ps, at an unbuffered inverter that drove
68 fF with a 966 ps slew. Buffer trees for signals that four or more
registers read (``pin_trees 4``) brought the as-written figure to the
placement estimate.

The engine's first run warned that a four-state run from power-up shows x
at the register bank's clock gate (``u_registers.u_bank_gate``), where the
RTL has a value because both arms of a choice agree. The x comes from
``u_crossing.u_acknowledge_sync`` and 20 more registers without a reset.
``-needed_arms`` builds such choices as gates where a run needs it.

==================================  ==============  ==============
Run                                 Before          After
==================================  ==============  ==============
lane, hash loop                     11,808 cells,   6,149 cells,
                                    -2,389 ps       +2 ps estimate
slice, wide nets                    -261 ps         -33 ps
engine, power-up x                  7,123 cells     7,545 cells
==================================  ==============  ==============

Not checked
-----------

Synthesis times setup at one corner only, so hold, the fast corner and the
shift mode were not timed here. The engine's paths to and from the
partitions rest on the black boxes' default timing, not on views. The SDCs
were read by OpenSTA on these netlists, where ``check_setup`` reported only
the two reset inputs, which a delay bound covers. The sign-off command has
not yet run on any level, because its configurations do not exist yet.
