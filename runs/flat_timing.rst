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
that cross between levels. The four sessions took 34 seconds in all.

Results
-------

Base revision, the layouts of the second layout pass with the engine on the
RTL that reads ``apb_penable``, slack in ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, func, SS
     - Hold, func, FF
     - Own run
   * - inside a slice
     - +11.3
     - +11.3
     - +11.3 and +11.3
   * - inside the rebalancer
     - +23.9
     - +11.7
     - +16.0 and +11.7
   * - inside the engine's top logic
     - +28.7
     - +11.9
     - +28.7 and +11.9
   * - engine into the slices
     - +67.3
     - +22.0
     - not separate
   * - slices into the engine
     - +26.0
     - not in the worst 20,000
     - not separate
   * - engine into the rebalancer
     - +165.6
     - +26.0
     - not separate
   * - rebalancer into the engine
     - +45.9
     - not in the worst 20,000
     - not separate
   * - worst
     - +11.3
     - +11.3
     -

In shift mode every path meets setup by more than 4.9 ns, and hold is
+31.3 ps at SS and +11.3 ps at FF. The own-run column gives the level's
setup at SS and hold at FF after its ECO stage.

Every level's own worst path is also its worst path in the flat design,
and hold inside a partition reads the same flat as alone, so the 10 ps hold
margin that the partitions keep was not needed here. The rebalancer's worst
path alone is an input port path (``act_valid``), timed against its full
port budget; flat, that path starts in the engine and meets setup with room,
so the rebalancer's internal worst of +23.9 ps shows instead. The boundary
paths keep at least 22 ps of hold and 26 ps of setup.

Not checked
-----------

The final revision was not run flat yet. The timer links the fill and tap
cells as empty boxes, which do not take part in timing.
