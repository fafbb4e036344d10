Top reset tree
==============

Stage reached: placement of the top (900-flop chain copy of the flow).

One placement of the top missed by 1.685 ns on a recovery check:

.. code-block:: text

   Startpoint: u_rst_sync_main.stage2$_DFF_PN0_
   Endpoint: u_repeat_eng2.cfg_frac_out[29]$_DFF_PP0_ (recovery check against rising-edge clock clk)
   ... 35 buffers, most of them rebuffer* with a fanout of 1 or 2 ...
   -1.685   slack (VIOLATED)

The main reset leaves `u_rst_sync_main` and reaches about 6,100 flops across
a 3.7 x 2.5 mm die. Timing-driven placement strung its net into long chains
of small buffers, and repair could not recover from them. The engine's
`rst_n` showed the same (670 buffers).

After timing-driven placement the buffers between each reset root and the
flops' reset pins are now removed, and the trees are built again by fanout.
The reset path then has 25 stages of strong buffers and 1.1 ns of slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Top WNS at placement
     - Worst group
   * - before
     - -1.685 ns
     - main reset recovery
   * - after
     - +0.080 ns
     - main reset recovery, 1,908 reset buffers rebuilt

The RTL now gives each top unit its reset through a short register pipeline,
as the engines already had, which takes this path off the critical list (see
the RTL changes after the first top placement).
