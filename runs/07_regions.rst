Region constraints
==================

Stage reached: placement and clock tree of both levels, global route for
reading.

Three faults were found in the region constraints, each from the placed
design.

- The region groups vanished at the scan swap. A swapped flop is a new
  instance, and only the old one was in its group. The swap now carries the
  group over.
- The dispatcher lane pattern matched nothing, because the netlist escapes
  brackets and a Tcl list drops the escape. Names are now matched without
  the escapes. Only the lanes' output registers go to the engines (34 each),
  because their read control shares the bins' arbiter.
- At the top, the memories' read flops drifted from their macros, and the
  worst placed path was `u_bin3.u_sram.u_macro` to `b_rdata[14]` at
  +0.180 ns. Each memory's read flops are now kept in a 15 um strip along its
  pin edge, and the engine regions start beyond those strips.

The read-flop strips were tried in the engine too and taken out again, since
its shared 50 um pin channel then held two strips and no room for the BIST
collars.

.. list-table::
   :header-rows: 1

   * - Engine
     - Placement
     - Clock tree
     - Global route
   * - without strips
     - +0.839 ns
     - +0.712 ns
     - +0.716 ns, no overflow
   * - with strips
     - +0.753 ns
     - +0.506 ns
     - -1.209 ns, congestion

At the top, with the engine regions and read-flop strips (900-flop chain
copy), placement went from +0.180 to +0.385 ns and the global route from
-2.10 ns with 11% of the die over capacity to -0.897 ns with no overflow.
