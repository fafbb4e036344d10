Engine placement and clock tree
===============================

Stage reached: clock tree of `savu_engine`, from a clean build of the RTL at
`SLOTS` = 6 (17 s of wall time on 4 threads).

Synthesis gave 21,004 kit cells and the two memories, 3,533 flops, 539,257 um2
with the memories. The outline is derived from that area at 52% with 12%
growth: core 1,328.64 x 926.10 um, the bucket queue N at the north edge, the
candidate store FS below it and a 50 um pin channel between them.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (slow)
     - TNS
     - Hold (fast)
     - Area (um2)
     - Kit cells
     - Utilization
   * - placement
     - +0.839 ns
     - 0
     - ideal clocks
     - 607,008
     - 23,492
     - 49.4%
   * - clock tree
     - +0.712 ns
     - 0
     - +0.100 ns
     - 623,818
     - 24,383
     - 51%
   * - global route (for reading)
     - +0.716 ns
     - 
     - 
     - 
     - 
     - no overflow

The worst path at placement and at global route is the candidate store's read
into its data flop, which is the access time of the macro:

.. code-block:: text

   Startpoint: u_cand_store.u_sram.u_macro
   Endpoint: u_cand_store.u_sram.rdata[28]$_DFF_P_
   0.716   slack (MET)

After the tree the worst path runs from `seed_gen` into `interp`
(+0.712 ns). The recovery of `rst_n`, an input with 60% of the period outside
the engine, keeps +0.93 ns or more through the rebuilt reset tree.

The floorplan check passed: 8 chains of 441 to 442 flops, pins south, macros
N and FS, signal layers up to Metal5, supply pins on TopMetal1. The early
sign-off run on the placed DEF passed lock, sdc, constrained and exceptions.
Routing, extraction and every corner other than slow for setup and fast for
hold were not run.

.. image:: images/savu_engine_place.png
   :width: 600
