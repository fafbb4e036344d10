27: clean-checkout sign-off of release 1.2
==========================================

Stage reached: ``make signoff`` on a clean clone of ``ca3a113`` rebuilt the
engine and the top of release 1.1 from RTL to GDS, applied the counter clear
of release 1.2 as an ECO on the routed top, and ran the sign-off command on
every configuration, the release runs, the own checks of both releases and
the hand-off. The bench patch and the clear's dating rule then changed
(``99535d5``), and the checks that read the bench ran again on a clean
clone of that commit.

Commands
--------

.. code-block:: sh

   git clone <repository> savu && cd savu        # at ca3a113
   mkdir build                                    # empty, under /var/cache
   make signoff                                   # scripts/signoff_all.sh

The run took 261 minutes of wall time on 15 cores (16:17 to 20:38). The
ECO's layout, its synthesis and views were built by hand from the same
clone at 18:25, beside the release runs (``make gds-eco synth-eco
views-eco``), so the script's build step found them current; the ECO's
check scripts also ran once early, and two of them met the script's own
make in a shared file list and stopped without a result. They were run again
and have no bearing on the steps below.

Steps
-----

From ``build/signoff/steps.tsv`` (seconds):

======================  ======  =======  ======================  ======  =======
Step                    Status  Seconds  Step                    Status  Seconds
======================  ======  =======  ======================  ======  =======
build-engine            pass    135      build-eco               pass    3
route-gate-engine       pass    0        route-gate-eco          pass    2
floorplan-engine        pass    103      eco-stage-case          pass    33
signoff-engine          pass    1571     picture-eco             pass    3
signoff-engine-bist     pass    382      floorplan-eco           pass    1410
scan-engine             pass    50       signoff-eco             fail 1  2912
build-top               pass    535      signoff-eco-bist        pass    462
route-gate-top          pass    0        scan-eco                pass    248
floorplan-top           pass    449      flat-timing-eco         pass    439
signoff-top             pass    2831     four-state-eco          pass    1
signoff-top-bist        pass    443      probe-netlist-eco       pass    186
scan-top                pass    248      release-eco             fail    7
flat-timing             pass    399      handoff                 pass    184
flat-boundary-case      pass    225      antenna-engine          pass    12484
four-state              pass    1        antenna-top             pass    12484
probe-netlist           pass    116      antenna-eco             pass    3562
release-engine          pass    908
release-top             pass    1334
handoff-top             pass    88
======================  ======  =======  ======================  ======  =======

The ECO's whole run failed on one item only, a stale row of
``signoff/pending``:

.. code-block:: text

   FAIL  lvs          11 of 12 items passed, 1275 s
           fail pending/*: nothing fails under the pending row savu_tf_eco:lvs: remove the row
   SIGNOFF FAIL savu_tf_eco (not signed off): 29 passed; failed: lvs; not applicable: lock, rebuilt, faults, record

The row stood for the working build's lvs error of ``runs/26_counter_clear_eco.rst``,
which the clean run does not have. Its release run would have failed on the
same row, so it was stopped after 7 s. The row went in ``af31075``, and both
runs were made again on the same layout (below).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS savu_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS savu_tf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS savu_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults      (--release)
   SIGNOFF PASS savu_tf: 30 passed; not applicable: lock, frozen, rebuilt, faults                  (--release)
   SIGNOFF FAIL savu_tf_eco (not signed off): 29 passed; failed: lvs; ...                          (ca3a113, stale pending row)
   SIGNOFF PASS savu_tf_eco: 30 passed; not applicable: lock, rebuilt, faults, record              (af31075)
   SIGNOFF PASS savu_tf_eco: 31 passed; not applicable: lock, rebuilt, faults                      (af31075, --release)

The ECO's runs at ``af31075`` used a third clone of that commit whose build
folder took copies of the first clone's engine, top, ECO and engine sign-off
results, after which ``make eco-src`` applied that commit's patches. The
whole run took 55 minutes (DRC 3,231 s), the release run that followed it
29 minutes (21:20 to 21:49), and the whole run wrote the ECO's figures to
``runs/signoff.csv`` (``--record``), which equal those of the failed run at
``ca3a113`` digit for digit. In it lvs passed 11 of 11 items, the engine
inside read as passed in its own run. Since the third clone carried the
bench of ``99535d5``, its bench, coverage and mutant checks ran on the new
bench as well: 26 of 30 and 19 of 20, the new logic's drawn mutant caught
in ``test=bist``.

Release 1.1 inside the run
--------------------------

The engine and the top of release 1.1 came out as in
``runs/25_shift_reset.rst``: the same figures to the last digit (engine
setup +0.38941 ns and hold +0.070487 ns, top setup +0.7061 ns and hold
+0.1299 ns, top cell area 734,160 um2, wire length 4.7759 m), and the
mutant draws at 27 of 30 and 20 of 20 (engine) and 26 of 30 and 19 of 20
(top). Its own checks and hand-off passed as listed above.

The ECO
-------

The stage did as in the working build: 483 cells added in the logic
session and 2 in the shift session, 0 start cells moved, changed or removed
(39,203 start cells locked), 799 nets rerouted, 0 router markers after each
detailed route, and every incremental global route with no gcell edge short
of tracks (route gate). Wall time 61 s (36.4 s logic, 22.7 s shift, 2.0 s
fill), against 535 s for the top's whole build in this run. The copy that
moves a start cell fails the stage as it should (``make eco-stage-case``):

.. code-block:: text

   Error: stage.tcl, 3 eco: 11_eco_clear moved or removed start cells
   eco stage case: fails as expected

Sign-off figures of the ECO's whole run, against release 1.1's top in the
same run (ns):

=====  =======================  ================  ================
Mode   Check                    Release 1.1 top   Release 1.2 (ECO)
=====  =======================  ================  ================
func   setup, slow              +0.7061           +0.49585
func   hold, fast               +0.1299           +0.1299
bist   setup, slow              +0.7061           +0.49585
bist   hold, fast               +0.1299           +0.1299
shift  setup, slow              +1.503            +1.5029
shift  hold, fast               +0.12992          +0.11095
=====  =======================  ================  ================

.. code-block:: text

   savu_tf_eco slack: setup/func/slow_1p08V_125C 0.49585 ns, u_bucket_sorter.link[5].drop_event$_DFF_PP0_/Q to u_bucket_sorter.link[5].drops[14]$_DFFE_PP0P_/D
   savu_tf_eco slack: hold/shift/fast_1p32V_m40C 0.11095 ns, reg_write to u_cfg_sync.clear_pending$_DFF_PP0_/D
   savu_tf_eco frozen: placement 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   savu_tf_eco goals: cells_moved 0 (at most 0), cells_removed 0 (at most 0), die_area_um2 8.5444e+06 (at most 8.545e+06)
   savu_tf_eco ir: drop/VDD 0.31392 %, drop/VSS 0.33642 % (at most 2); BIST variant 0.31758 %, 0.34383 %
   savu_tf_eco clocks: port_skew/func/slow_1p08V_125C/clk 0.08696 ns (at most 0.5)
   figures: synth_cells=28016 cell_area_um2=7.3924e+05 wire_length_um=4.9527e+06 power_mw=148.8 timed_endpoints=59625

Own checks on the ECO's layout, all from this run:

- floorplan check: every item passes; utilization as placed 52.3% (release
  1.1's placed design, 682,468 um2, and the 485 added cells, 5,088 um2), with
  the routed figure, all cells counted, at 54.2%. A start DEF that holds the
  ECO's own cells stops the check (no added cell), as tried on the working
  build;
- scan shift: 41 of 41 chains deliver the pattern, `scan_in_top[0]` at 792
  flops and `scan_in_top[8]` at 472;
- four-state reset run on the patched RTL: pass;
- macro probe on the routed netlists with the patched bench: pass, worst
  bin-to-queue latency 5 cycles, BIST in 5,144 cycles;
- stricter antenna deck on the ECO's GDS: 0 markers (3,562 s);
- flat timing, every mode and corner:

======  ======  =====  =====  ===================
Mode    Corner  Setup  Hold   ECO's own sign-off
======  ======  =====  =====  ===================
func    slow    0.389  0.336  0.496 / 0.364
func    fast    2.811  0.117  2.792 / 0.130
bist    slow    0.389  0.336  0.496 / 0.364
bist    fast    2.811  0.117  2.792 / 0.130
shift   slow    0.324  0.273  0.942 / 0.273
shift   fast    4.328  0.111  4.538 / 0.111
======  ======  =====  =====  ===================

- hand-off (``make handoff``): the engine's views and the ECO's top views,
  whose written SDCs read back within 1.8 ps of the sign-off figures
  (func and bist fast setup +1.8 ps, shift fast hold +1.8 ps, the rest
  0.0).

.. image:: images/savu_tf_eco_area_27.png

The picture shows the 485 added cells (red) among the start cells, from
2,851 to 3,333 um in x and 25 to 734 um in y.

The bench of ``99535d5``
------------------------

The patched bench changed after the clone was taken (the interface's dating
rule for a hit held by rule 4, a clear while hits wait for the base, and a
test-mode sweep of six requests through the snapshot handshake). The RTL
patch did not change, so the layout and netlists stand. A second clean clone,
of ``99535d5``, applied the patches (``make eco-src``) and ran the checks
that read the bench, beside the main run's ECO sign-off, with ``signoff run
signoff/savu_tf_eco.toml --only lock,design,bench,mutants,coverage -j 4``:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  mutants      2 of 2 items passed, 956 s
   29,all,caught,test=bist,build/eco/rtl/sync_2ff.v:15: u_cfg_sync.u_clear_request_sync.stage2 stuck at 1

This was a clean clone of ``99535d5`` with its own build folder, since the
checks read only the patched RTL and bench. Coverage read 99.833% of lines
and 98.874% of branches, and the draws caught 26 of 30 and 19 of 20. The four survivors of the draw
over all modules and the one in control logic lie outside the new logic,
and are those of the release 1.1 top's draw. The bench's own lines:

.. code-block:: text

   CLEAR SUMMARY: 6 requests, 4 cuts placed at 1.06 to 10.07 register cycles after reg_ack (edges 8 to 68 of the window), window 24 cycles
   CLEAR SUMMARY: CLEAR_BUSY fell 8.00 to 18.00 cycles after the write's reg_ack, limit 32
   CLEAR two hits waiting for the base, lead 9: DROP1 reads 0 after the cut
   CLEAR two hits waiting for the base, lead 10: DROP1 reads 1 after the cut
   CLEAR two hits waiting for the base, lead 11: DROP1 reads 2 after the cut
   CLEAR one hit waiting for the base, lead 6: DROP1 reads 0 after the cut
   CLEAR one hit waiting for the base, lead 12: DROP1 reads 1 after the cut

At lead 10 the cut falls between the two held hits, as the interface's
dating places them (the edge before `hit1_ready` rises, and that edge). A
bench model that dates them by the old rule fails at leads 10 to 13, and
the lone hit's case at lead 12. The test-mode sweep makes six requests whose
`reg_ack` steps one cycle at a time through the six-cycle snapshot handshake.
On a scratch build outside the project's make, with the snapshot loading the
request in place of the acknowledge, it failed as it should:

.. code-block:: text

   BENCH FAIL at 278770448: test mode sweep, step 3: LINKERR3 read 1 right after CLEAR_BUSY fell, at most 0 events since the window opened

In functional mode the next snapshot lands before the read that follows the
`CLEAR_BUSY` read, so this mutant cannot show at the ports there, and only
the test-mode sweep catches it.


Open
----

- ``make signoff`` of ``ca3a113`` ended with a failure status, because of
  the stale pending row. The ECO's whole and release runs that sign release
  1.2 off ran at ``af31075`` on a copy of that build, not in a fresh
  ``make signoff`` of ``af31075``; the commits between change only
  ``signoff/pending``, the bench patch and documents, and the RTL patch and
  every layout input are the same.
- The lock check is not applicable in a clone outside the project's folder.
  ``signoff run --only lock`` in the project's folder passes for all three
  configurations.
- The hand-made snapshot mutant was run on a scratch build, outside the
  project's make; no committed case repeats it.
- The bench model keeps a lone held hit's event as a range without an end,
  where the interface bounds it by the link's next transfer, and it dates a
  hit that arrives in the cycles between the model's base and the design's
  by its transfer, so the bench makes no clear then.
- The interface's statement that `CLEAR_BUSY` falls only after a snapshot
  taken after the cut has arrived cannot show at the ports in functional
  mode, where the next snapshot always lands before the read that follows;
  only the test-mode sweep checks it.
- The `reg_rst_n` case whose request is dropped never occurs in functional
  mode, and the bench accepts either outcome.
- The draw over all modules meets its bar exactly (26 of 30).
- The engine budgets and the clock figures of the integration notes'
  "Budgets" and "Clocks" sections were not measured again on the ECO's top.
