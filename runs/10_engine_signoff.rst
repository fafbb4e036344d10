Engine sign-off
===============

Stage reached: a whole sign-off run of `savu_engine` on the routed engine of
``runs/09_engine_route.rst``, with the RTL and bench of this commit, recorded
in ``runs/signoff.csv`` (14 minutes on 6 cores).

The run before this one failed two checks, neither in the layout:

.. code-block:: text

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   fail synth/test=workload: fails from ones: %Error: bin_ram.v:52: Assertion failed in savu_tf_tb.dut.u_bin0

The engine's `test_mode` input became unread when its clock gates moved to
`scan_en`. It stays in the pin list of the plan, and the configuration allows
it with that reason.

The gate-level runs start every flop at 1 or at random, and the bench held the
reset pins low from time zero, so no asynchronous reset saw an edge. The unit
reset pipelines then kept their start value until the first clock edge, and
the assertions behind them judged a state that reset had not touched. The
bench now starts its reset pins high and lowers them at once, and every unit
pipeline is cleared by the reset pin itself and released from the main
synchronizer, so reset acts before the first clock edge from any start state.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 673 s
   PASS  slack        63 of 63 items passed
         setup/func/slow_1p08V_125C: 0.38941 ns (at least 0), u_cand_store.u_sram.u_macro/A_DOUT[10] to u_cand_store.u_sram.rdata[10]$_DFF_P_/D
   PASS  clocks       port_skew/func/slow_1p08V_125C/clk: 0.08457 ns (at most 0.5)
   PASS  ir           drop/VDD 0.064 % (at most 1), drop/VSS 0.070 %
   PASS  routing      0 of 25714 signal nets open, 0 violations, 0 shorts
   PASS  drc          ran 862 KLayout rules
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS savu_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup slack (ns)
     - +0.346
     - +0.389
   * - hold slack (ns)
     - +0.067
     - +0.070
   * - power (mW, workload)
     - 20.1
     - 20.4
   * - failing checks
     - gatesim, structure, record
     - none

The engine is signed off. Not covered by this run: flat timing with the
top, and the antennas of nets that cross the engine's edge, which the top
protects with diodes at the engine's pins.
