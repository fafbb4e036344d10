26: counter clear as an ECO on the routed top
=============================================

Stage reached: the ECO of release 1.2 on the routed top of release 1.1
(``build/savu_tf/11_eco_shift.odb``, from the clean run of
``runs/25_shift_reset.rst``, rebuilt identically in the working build),
through fill and GDS, and one whole run of the ECO's sign-off configuration
on that layout. This is not a clean-checkout run, and its bench was release
1.1's.

Change
------

The RTL patch (``eco/rtl.patch``) adds `CLEAR` at 0x06, a four-phase request
from the register domain to the main domain whose acknowledge returns in the
status snapshot, and a clear of the 18 counters with priority over a
same-cycle event. The ECO stage (``flow/savu_tf_eco/eco_clear.tcl``) builds
the same logic from kit cells on the routed database before fill:

- every start cell is recorded and locked first, and after the netlist edits
  every start cell and every start net that the edits leave as they were is
  kept out of the repairs;
- 7 scan flops (named as the patched RTL's synthesis names them), 16 gates and a tie cell
  of handshake and decode logic, and an AND gate in front of each of the 288
  counter flops' data pins;
- the new flops join a leaf of their own domain's tree that drives fewer
  than 8 loads, or a new leaf buffer on the branch where all leaves are full
  (the register domain), and the scan chains of `u_cfg_sync.image_armed`
  (788 to 792 flops) and `u_cfg_sync.status_acknowledge` (469 to 472);
- the new cells go to the mean of the pins they join and the placer
  legalizes them, the changed nets lose their wires, and the router draws
  them again, then the repairs on extracted wires with the stage's margins,
  and a second incremental route;
- a shift-mode session pads the one new path that missed its hold margin
  (the acknowledge from the snapshot into the register domain, both on
  `scan_clk` in that mode), then fill.

Three trials led to the committed stage:

- Hold repair at a 0.1 ns margin on the whole die padded 339 narrow ends
  far from the change, and repair_design buffered 16 start nets whose
  capacitance the flow's extraction reads over the limit where sign-off
  passes them. The repair now pads only missed ends and leaves unchanged
  start nets alone, and every added cell lies in the southeast.
- The new flops first joined leaves that already drove 8 loads, which the
  electrical check failed (fanout 10 and 11). They now take leaves with room.
- At a 0.1 ns setup margin the worst path in sign-off timing was a counter's
  next state through its AND gate at +0.271 ns: the area round the counters
  is full, and the placer put 128 gates over 12 rows from their flops
  (up to 105 um). At 0.4 ns the repair buffers those nets, and the worst
  path is at +0.496 ns.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 485 (483 in the logic session, 2 in the shift session)
   * - start cells moved, changed or removed
     - 0 (stage's own check, and the sign-off `frozen` check)
   * - nets rerouted
     - 799 (stage's count of nets whose pins changed)
   * - global route of the incremental routes
     - 144 and 42 gcell edges over the adjusted capacity, all with free
       tracks
   * - router markers
     - 0 after each detailed route
   * - wall time
     - 57 s (34 s logic, 21 s shift, 2 s fill), against 459 s for the
       top's whole layout in run 25

Flow timing of the logic session: before repair the clear's unbuffered
enable (288 loads) missed setup by 6.288 ns; after it setup is +0.610 ns
(slow) and hold +0.136 ns (fast). The shift session took hold from +0.016 to
+0.076 ns.

Sign-off timing, slow setup and fast hold in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - +0.706
     - +0.496
     - +0.130
     - +0.130
   * - bist
     - +0.706
     - +0.496
     - +0.130
     - +0.130
   * - shift
     - +0.942
     - +0.942
     - +0.130
     - +0.111

"Before" is run 25's sign-off run of the top; "after" is the ECO
configuration's run ``--only frozen,slack,electrical`` on this layout.

Whole run of the ECO configuration
----------------------------------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        69 of 69 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  ir           2 of 2 items passed
   ERROR lvs          11 of 12 items passed
           error inside/savu_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
           survivor 29 (all): sync_2ff.v:15: u_cfg_sync.u_clear_request_sync.stage2 stuck at 1

Every other check that had ended passed (lock, design, size, placement,
structure, grid, bench, parasitics, corners, rtl, coverage, exceptions,
constrained, power, sdc, gatesim, macros). The DRC decks were still running
when this record was written.

- The lvs error is of the working build, not of the design: the engine's GDS
  was merged again after the engine's own sign-off run (its file dates are
  older than this checkout's scripts), so no engine run covers that file. A
  clean run signs the engine off on the GDS that the top reads.
- The mutant run used the release 1.1 bench on the patched RTL. One drawn
  mutant lies in the new logic (the request synchronizer's second stage
  stuck at 1), and only a clear test can catch it. The bench's clear cases
  (``eco/tb.patch``) landed after this run: the patched bench passes all
  12 runs (``--only lock,design,bench``), with every cut 1.06 to 10.07
  ``reg_clk`` cycles after its request's ``reg_ack`` and ``CLEAR_BUSY``
  falling 8 to 18 cycles after it. A run of the ECO configuration with
  ``--only lock,design,bench,mutants,coverage`` on the patched bench then
  met both bars, 26 of 30 and 19 of 20, with the new logic's mutant caught
  (the four survivors of the draw over all modules and the one in control
  logic all lie outside the new logic), and coverage passed.

Own checks on the ECO's layout
------------------------------

Run on a rebuild of the stage made during the trials above, whose cells and
wires round the change can differ from the committed stage's (the rest of
the die is the same):

- scan shift through all 41 chains passes, with the top's chain 0 at 792
  flops and the register domain's chain at 472;
- the route gate reads both incremental routes of the ECO stage as
  0 edges short;
- the four-state reset run passes on the patched RTL, and the macro probe
  passes on the routed netlists (worst bin-to-queue latency 5 cycles);
- the stricter antenna deck finds 0 markers on the ECO's GDS (2,784 s);
- flat timing passes every mode and corner against a run with its own
  --out (func slow setup +0.389 ns, fast hold +0.117 ns, shift fast hold
  +0.111 ns);
- the floorplan check passes every item but utilization, 54.2% on the
  routed DEF against its band of 47 to 54%, which was set for a placed
  layout. Release 1.1's routed DEF reads 54.0%, and the ECO adds 5,088 um2.
  It stays open in ``signoff/pending``.

Weaknesses found
----------------

- The interface's dating rule does not hold for a hit that waits in its
  link's output register for the base to be set, with `hit<k>_ready` high:
  the RTL counts it when the sorter takes it. A case outside the bench (first
  markers far apart, one hit on link 1 transferred before the clear's window
  and dropped once the base was set) read DROP1 = 1 after the clear, where
  the rule gives 0. The bench makes no clear during such a wait. Neither the
  specification nor the RTL was changed; the item stands in
  ``signoff/pending``.
- One hand-made mutant of the new logic escapes the bench: the snapshot
  loading the request in place of the acknowledge shows only when a
  snapshot load falls in the one cycle between the cut and the clear.
- The mutant draw meets its bar exactly (26 of 30); a bench variant whose
  random streams shifted caught 25, missing a release 1.1 clock-gate mutant.
- The `reg_rst_n` case whose request is dropped never occurs in functional
  mode, because the register domain's synchronous reset asserts two edges
  late and the request has always left by then; the bench accepts either
  outcome.

The first two items were settled after this record: the interface now dates
a hit held by rule 4 by the edge at which the sorter takes it, the bench
clears while hits wait for the base, and a test-mode sweep catches the
snapshot mutant (``runs/27_release_1_2_signoff.rst``).

Not run
-------

A clean-checkout ``make signoff`` of release 1.2, the ``--release`` run of
the ECO configuration, and the own checks and hand-off on the committed
stage's layout.

Picture
-------

.. image:: images/savu_tf_eco_area_26.png

The southeast of the die (2,851 to 3,333 um in x, 25 to 734 um in y), with
the added cells in red: the counters' gates in the dense area round the
counters and `cfg_sync`, and the handshake and decode logic beside the
register port.
