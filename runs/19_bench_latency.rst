Bench latency and the top's survivors
=====================================

The requirements fix that a bin read reaches the engine's bucket queue in at
most 5 cycles, and the plan counts the register edges, but no run measured
them. The sign-off bench cannot measure them either, because the sign-off
rules keep it at the ports of the design (its design check counts every place
where the bench reaches inside). We therefore added a macro probe
(``tests/probe``) that runs the unchanged bench with monitors bound to the
kit's SRAM models and to the engine module. These keep their pin names in the
RTL and in the routed netlists, so one probe serves both.

What the probe checks
---------------------

- Every functional read of a bin macro must be written into an engine's
  bucket queue macro at most 5 cycles later, counted as the plan's latency
  section defines. A queue word is matched to the oldest outstanding read of
  the bin that its plane tag names, with the same hit bits. Header words are
  told from hits by the engine's `bkt_first` pin two edges earlier. Reads in
  flight when an engine's reset falls are dropped, because the reset clears
  the whole path at once. A queue word that matches no read also fails.
- At the end of each run the bin 0 monitor prints ``FIGURE
  bin_to_queue_cycles N``, the worst latency of the run, and the number of
  matched reads. A run with no matched read fails.
- On every port of all 16 macros under BIST, each address must get five
  writes and five reads with data 0, 1, 0, 1, 0 (March C- as the interface
  states it), one operation a cycle. This answers the inverted-polarity
  survivor below.

``make probe`` runs the 12 bench entries on the RTL, ``make probe-netlist``
on the top's routed netlist with the routed engine netlist and the kit's cell
models, from an unknown start, and ``make probe-cases`` applies each patch in
``tests/cases`` to a copy of the RTL under ``build/probe/cases`` and passes
only if the probe then fails with that case's message. CI runs ``probe`` and
``probe-cases``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - bin_to_queue_cycles
     - Result
   * - ``make probe``, RTL, 12 runs
     - 5 in every run (54,047 reads matched in ``test=resets``)
     - pass
   * - ``make probe-netlist``, routed top and engine netlists, 12 runs
     - 5 in every run
     - pass, 143,360 march operations checked in ``test=bist``
   * - RTL with ``bucket_bus_register.patch`` (one more register in the
       repeater's bucket path)
     - 6 in every run
     - probe fails in all 12 runs, bench passes
   * - RTL with ``engine_bist_polarity.patch``
     - 5
     - probe fails in ``test=bist``, bench passes
   * - RTL with ``collar_write_stuck.patch`` (every collar's write
       operation stuck at 1)
     - 5
     - probe fails in ``test=bist``, bench passes

The patched runs fail with lines such as:

.. code-block:: text

   PROBE FAIL at 4644816: bin-to-queue latency over 5 cycles: bin 0 word 0x4830a0ae not written into a queue 5 cycles after its read
   probe: FAIL, worst bin_to_queue_cycles 6
   PROBE FAIL at 2303888: march: savu_tf_tb.dut.u_engine0.u_bucket_queue.u_sram.u_macro.probe.march_a write 0 of address 0 carries 0xffffffff, expected all 0

With the extra register every bench run still ends in ``BENCH PASS``, and
only ``engine_bucket_cycles`` moves from 81 to 82. The bench alone would not
have noticed the lost cycle.

The probe also builds and passes in Verilator (all 12 runs from a random
start, worst latency 5). Verilator kept only the last entry of a queue held
in an array of queues in a package, so the outstanding reads stand in a fixed
table of slots.

Sign-off runs
-------------

The sign-off runs were made with ``-j 3`` (in place of 4), to leave one
thread for the probe runs beside them. The bench, RTL and configuration are
unchanged, so the figures equal those of the earlier runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``savu_tf.toml --only lock,design,bench,mutants,coverage``
     - PARTIAL, 5 of 5 passed
     - mutants 26 of 30 and 19 of 20, lines 99.8%, branches 98.9%
   * - ``savu_engine.toml``, the same checks
     - PARTIAL, 5 of 5 passed
     - mutants 27 of 30 and 20 of 20, lines 99.6%, branches 98.3%
   * - ``savu_tf.toml --only gatesim``
     - PARTIAL, 24 of 24 passed
     - synthesized and final netlists, four starts each
   * - ``savu_engine.toml --only gatesim``
     - PARTIAL, 24 of 24 passed
     - synthesized and final netlists, four starts each

``make xcheck`` passes.

Mutants
-------

The top's draw is the same before and after, because the draw follows the
RTL and the sign-off bench did not change.

========================  ===========  ============
Draw                      Before       After
========================  ===========  ============
top, all                  26 of 30     26 of 30
top, control              19 of 20     19 of 20
engine, all               27 of 30     27 of 30
engine, control           20 of 20     20 of 20
========================  ===========  ============

Of the top's four survivors, the probe's march check catches the inverted
BIST polarity on the RTL, which is shown with a patch that inverts the bit in
every engine (the check looks at each macro on its own). The control survivor
(`op_write` stuck at 1 in engine 1's store collar) is caught the same way,
shown with a patch that sticks it in every collar. The other three are
answered in ``runs/08_mutants.rst``. The sign-off draw counts none of these,
because the probe is not part of the sign-off bench.

Not checked
-----------

- The sign-off gate-level runs do not carry the probe, since the sign-off
  bench stays at the ports. Our own netlist run covers the latency and the
  march on the routed netlists, from one unknown start and not from the four
  starts of the sign-off runs, and not on the synthesized netlists.
- The patch cases run on the RTL only, and each patches every copy of its
  module rather than the one instance that the mutant names. The latency case
  was not run on a netlist, which would need a new layout.
- The probe has not been seen to fail on its own internal faults (no plane
  tag, no engine number, a lost read); only the two case messages were.
