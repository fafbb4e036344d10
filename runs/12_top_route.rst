Top routed
==========

Stage reached: fill, final DEF and GDS of `savu_tf`, against the signed-off
engine's views, then a whole sign-off run (its record follows). From the
floorplan to fill the flow takes about 6 minutes on 4 threads.

The runs before this one overflowed at global route and missed setup by 0.5
to 2.9 ns on the dispatcher's lane control, the merger and long bus wires.
The legalizer keeps every cell that is not a member of a region out of that
region, although the regions are inclusive and the global placer ignores
this. The engine regions covered the whole channel between the memories' read
strips and the engines (133,000 um2 each, 9% used), so the two spine
channels held the read registers and repeaters and nothing else. All other
logic went to the southeast bay and the strips, and the spine's east end
carried it back.

- The repeaters now sit in 30 um strips along each engine's pin edge, and the
  lanes' output registers stay with the lane control.
- The spine's spare width is shared so that its middle gap is 449 um wide.
  The dispatcher places itself there (centre 1,799, 1,327 um) and the merger
  beside the track FIFO. A central region for them was tried and had no room
  for their logic.
- The 40 um channels between the engines carry a placement blockage.
- The global route reserve is lighter on Metal3, Metal5 and TopMetal1,
  because every east-west wire passes the spine's channels or Metal5 over
  the memories.
- The keep-out's west edge lies on the site grid, which removed 54 off-grid
  markers at the TopMetal2 strap ends.
- The top's ECO repairs antennas on the detailed routes (341 nets after the
  first route, none after the ECO).

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Clock tree
     - Global route
     - Edges over the adjusted capacity
   * - before (die 3,688 x 2,458 um)
     - -2.903
     - -0.811
     - -0.533 repaired
     - 13,465
   * - lanes central in a region
     - -10.531
     - -5.027
     - congestion stop
     - 
   * - repeater strips, open centre
     - -0.098
     - +0.562
     - -18.446
     - 17,604
   * - same, lighter reserve
     - -0.098
     - +0.562
     - -3.813
     - 11,083
   * - final (die 3,646.88 x 2,431.64 um)
     - +0.026
     - +0.405
     - +0.058
     - 2,684, none over the real tracks
   * - die sized at exactly 52% (not kept)
     - -0.192
     - +0.502
     - -10.284
     - 

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - DRC
     - Cell area (um2)
   * - placement
     - +0.026
     - 0
     - ideal clocks
     - 
     - 672,875
   * - clock tree
     - +0.405
     - 0
     - +0.100
     - 
     - 695,583
   * - global route
     - +0.058
     - 0
     - +0.098
     - 
     - 715,169
   * - detailed route
     - -1.064
     - -17.450
     - +0.013
     - 2
     - 
   * - ECO
     - +0.256
     - 0
     - +0.137
     - 2
     - 729,710

The two router markers are Metal4 spacing at the `rst_n` pins of the
mirrored engines, against the Metal4 obstruction that the engine's abstract
draws over `clk` and `rst_n`. Rerouting those nets alone gave the same
markers.

On global routes the top's registers are clocked between 2.84 and 3.22 ns.
The engines' clock pins get 1.59 to 1.79 ns, so with the 1.20 ns inside the
engine the repeaters beside an engine run 0.10 to 0.15 ns after its flops.

The placed top is at 46.8% against 52%, 0.2 points under the floorplan
check's band:

.. code-block:: text

   check_floorplan: FAIL utilization: 46.8% (cells 672848 um2, macros 770133 um2, placeable 3085124 um2; target 52%, 5 below to 2 above)

A die sized exactly for 52% lost 10 ns at global route. The spine's east-west
routing capacity, not the cells' area, sets the die as the floorplan stands,
so reaching 52% needs a floorplan with more crossing capacity (wider gaps
between the memories, or the bus crossings spread over more of the spine).
Two runs side by side gave byte-identical databases from the floorplan to
global route.

Not run here: the stricter antenna deck on the top's GDS and IR drop in BIST
mode.

.. image:: images/savu_tf_route.png
   :width: 700
