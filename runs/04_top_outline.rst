Top outline and cell growth
===========================

Stage reached: placement of the top, on a copy of the flow whose scan chains
may hold 900 flops (see the scan chain record); these figures judge the
outline and are not a result of the project's flow.

The top's die is sized from its synthesized cells with scan, times a growth
factor, plus the spine's eight memories, at 52% of the placeable area (core
less the engines and the keep-out). With the engine's 12% the placed top came
out at 58.8%:

.. code-block:: text

   check_floorplan: FAIL utilization: 58.8% (cells 797440 um2, macros 770133 um2, placeable 2666952 um2)

Timing-driven placement adds far more at the top than in the engine: buffers
and sizing on the bucket, track and configuration buses that cross the die,
and 1,312 tie cells at the memories' constant pins. Placed cells were 1.32 to
1.42 times the synthesized cells with scan over three runs. The first sizing
also took the keep-out as a share of the die and left out the core margins.

The top now grows by 0.38 and the engine by 0.12, and the outline is found by
iteration on the real placeable area.

.. list-table::
   :header-rows: 1

   * - Run
     - Growth
     - Die (um)
     - Placed utilization
   * - first
     - 0.12
     - 3,783 x 2,522
     - 58.8% (an earlier, larger engine)
   * - second
     - 0.35
     - 3,613 x 2,409
     - 55.0%
   * - third
     - 0.38
     - 3,682 x 2,454
     - 49.2%, check passes

The die is larger than the plan's estimate of 3,245 x 2,164 um, because both
levels synthesized larger than planned. The engine is 1,344.8 x 945.44 um.
