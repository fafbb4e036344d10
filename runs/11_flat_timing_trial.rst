Flat timing, first trial
========================

Stage reached: flat timing of the engine alone on its signed-off layout, and a
trial on a routed top database of the flow (not a sign-off layout: its router
left 56 violations), both with the flow's per-corner parasitics.

On the engine alone the flat figures equal the engine's sign-off figures in all
six mode and corner runs, with every driver annotated:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - 0.389
     - 0.336
   * - func
     - fast
     - 1.876
     - 0.117
   * - bist
     - slow
     - 0.389
     - 0.255
   * - bist
     - fast
     - 1.876
     - 0.070
   * - shift
     - slow
     - 21.510
     - 0.255
   * - shift
     - fast
     - 22.913
     - 0.070

The trial on the routed top stand-in found what the top's own timing, which
reads the engines as Liberty views, cannot see:

.. code-block:: text

   func  slow  setup -0.802 / -28.07   hold  0.093     (the flow's own report: -0.803 / -28.118)
   shift slow  setup -1.498 / -3066.5  hold -3.885 / -315.9
   shift fast  setup  3.912            hold -1.342 / -109.9

- In shift mode the reset bound (7.4 ns from `rst_n`) ends on the engines'
  reset pins, for example `u_engine0/u_cand_store.port_wdata[27]`, at
  -1.50 ns.
- In shift mode the top's hold fails at the `u_cfg_sync` synchronizer inputs
  by up to 3.89 ns. Under `scan_clk` the top's insertion delay spreads from
  1.43 to 5.75 ns, because the trees of the two domains are built apart and
  meet only in shift mode.
- In functional mode the engines' input registers are clocked 0.19 to
  0.21 ns before the top's repeaters on the bucket bus, and the top's
  repeaters 0.12 to 0.26 ns after the engines' output registers on the track
  bus, which eats hold margin at the top.

These are findings for the top's closure. The shift-mode trees and the reset
bound into the engines have to be handled in the top's flow before its
sign-off. The scripts were seen to fail on a missing SPEF, on a SPEF read at
the wrong instance path (32,100 unannotated drivers) and on an engine whose
clock was cut.
