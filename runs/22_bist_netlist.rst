BIST on the netlist of the whole block
======================================

Stage reached: the march test of all 16 macros, run through the BIST ports
on the routed netlists of the top and the engine together, passes in 5,144
`clk` cycles against the limit of 8,000.

The run is the macro probe of the release run (``make probe-netlist`` in
``runs/release_1.0.rst``). It simulates the top's final netlist with the
engine's final netlist in all four engine instances, the kit's cell and SRAM
models, and the unchanged testbench. Its ``test=bist`` starts BIST over the
register port, waits for `bist_done`, measures the cycles from the write of
`BIST_RUN` to `bist_done`, and reads `BIST_RESULT`, which must be zero
(no macro failed). A monitor bound to every SRAM model checks each BIST
access against the march that the plan specifies.

.. code-block:: text

   FIGURE bist_cycles 5144
   BENCH PASS
   PROBE 791 bin reads matched to queue writes, 143360 march operations checked, 0 probe failures
   probe: test=bist bin_to_queue_cycles 5 pass

The sign-off command's gate-level runs of the same commit give the same
figure four times each, from its four start states: the top's run puts the
top's routed netlist around the engines' RTL, and the engine's run the
engine's routed netlist inside the top's RTL.

.. code-block:: text

   gatesim: pass final/test=bist passes from seed1, seed2, seed3, ones
   FIGURE bist_cycles 5144

Not run: the whole-block netlist from a random start state (the probe
starts from unknown values once), and at any timing other than zero delay.
