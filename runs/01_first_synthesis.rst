First synthesis and the choice of SLOTS
=======================================

The engine was synthesized alone at the slow corner for each accepted value
of `SLOTS`, with the macros as the kit's views and no timing constraint, so
that the counts compare logic and not repair. The top was synthesized with
the engine as a black box. Counts are kit cells, macros aside.

.. list-table::
   :header-rows: 1

   * - `SLOTS`
     - Engine cells
     - Engine flops
     - Engine area (um2, macros included)
     - Whole block (4 engines and top)
   * - 6
     - 21,121
     - 3,519
     - 540,110
     - about 112,000
   * - 7
     - 24,071
     - 4,104
     - 593,542
     - about 124,000
   * - 8
     - 27,209
     - 4,747
     - 650,957
     - about 136,000

The top came to 27,523 cells at `SLOTS` = 8 in its first synthesis, of which
the bucket sorter is 9,321 and the track merger 5,229. It changes little with
`SLOTS`, because the sorter's counts stay four bits wide.

The plan estimated 18,000 cells an engine, 13,000 at the top and 85,000 in
all. `SLOTS` = 6 comes nearest, so it is the design's value. The block is
still about a third over the planned size at 6. Most of the engine is the
window array (4 x `SLOTS` comparators with their minimum trees), the
duplicate filter (`SLOTS` squared entries) and the interpolators, and most of
the top is the sorter's count array and the merger's buffers. No function was
cut or padded to reach a number. The corrected estimate (engine about 21,000,
top about 27,500, about 112,000 in all before scan and repair) is recorded in
the plan.

With `SLOTS` = 6 a full bucket holds six hits a plane, so an engine needs
1 + 36 + 35 + 6 = 78 cycles for a full bucket alone against the limit of 120,
and the four engines about 73 / 4 = 18.3 cycles a full bucket against 30.

The counts came from the synthesis report on the
RTL of this commit. Timing-driven synthesis at 7.407 ns gave 26,943 cells at
`SLOTS` = 8 with 0.08 ns to spare by its layout estimate, worst path from
`u_interp` into `u_window_match`.
