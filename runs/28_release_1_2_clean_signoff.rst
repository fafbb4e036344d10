28: release 1.2 signed off in one clean-checkout make signoff
=============================================================

Stage reached: ``make signoff`` on a clean clone of ``6be7b8a``, with an
empty build folder on a machine with nothing built, rebuilt the engine and
the top of release 1.1 from RTL to GDS, applied the counter clear of
release 1.2 as an ECO on the routed top, and ran the sign-off command on
every configuration, the release runs, the own checks of both releases and
the hand-off, in one script run with no step run by hand. It closes what
``runs/27_release_1_2_signoff.rst`` left open: there the script's own ECO
run failed on a stale pending row, and the ECO was signed off at a later
commit on a copy of the build. ``6be7b8a`` holds the design, constraints,
flow and sign-off configurations of ``74b1d1d`` and adds the patched bench's
bad-input case and the engine budgets on the ECO's top, which the hand-off
step now gathers.

Commands
--------

.. code-block:: sh

   git clone <repository> savu && cd savu        # at 6be7b8a
   mkdir build                                    # empty, under /var/cache
   make signoff                                   # scripts/signoff_all.sh

The run took 148 minutes of wall time on 15 cores (03:07 to 05:35). A
clean-clone CI run of the same commit (``.ci/run``) shared the cores for
its first 8.4 minutes.

Steps
-----

From ``build/signoff/steps.tsv`` (seconds):

======================  ======  =======  ======================  ======  =======
Step                    Status  Seconds  Step                    Status  Seconds
======================  ======  =======  ======================  ======  =======
build-engine            pass    48       build-eco               pass    70
route-gate-engine       pass    0        route-gate-eco          pass    1
floorplan-engine        pass    26       eco-stage-case          pass    15
signoff-engine          pass    788      picture-eco             pass    3
signoff-engine-bist     pass    190      floorplan-eco           pass    563
scan-engine             pass    26       signoff-eco             pass    1588
build-top               pass    227      signoff-eco-bist        pass    214
route-gate-top          pass    0        scan-eco                pass    103
floorplan-top           pass    185      flat-timing-eco         pass    231
signoff-top             pass    1502     four-state-eco          pass    1
signoff-top-bist        pass    190      probe-netlist-eco       pass    80
scan-top                pass    80       release-eco             pass    921
flat-timing             pass    186      handoff                 pass    97
flat-boundary-case      pass    108      antenna-engine          pass    7391
four-state              pass    0        antenna-top             pass    7391
probe-netlist           pass    50       antenna-eco             pass    1379
release-engine          pass    557
release-top             pass    789
handoff-top             pass    42
======================  ======  =======  ======================  ======  =======

The stricter antenna decks ran on one core each beside the sign-off runs,
as the script starts them, so their times overlap the other steps. For
release 1.1's two decks the table gives the time from their start to the
point where the script collects them, near its end: their own logs give
310 s (engine) and 1,284 s (top). The ECO's deck took 1,379 s.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS savu_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS savu_tf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS savu_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults      (--release)
   SIGNOFF PASS savu_tf: 30 passed; not applicable: lock, frozen, rebuilt, faults                  (--release)
   SIGNOFF PASS savu_tf_eco: 30 passed; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS savu_tf_eco: 31 passed; not applicable: lock, rebuilt, faults                      (--release)

The lock check is not applicable in a clone outside the project's folder
(the command finds no locked limits beside it). ``signoff run --only lock``
in the project's folder passed for all three configurations at ``6be7b8a``
on this machine.

Release 1.1 inside the run
--------------------------

The engine and the top of release 1.1 came out as in
``runs/25_shift_reset.rst`` and ``runs/27_release_1_2_signoff.rst``, to the
last digit, on a machine that had built nothing before: engine setup +0.38941 ns and hold +0.070487 ns, top setup
+0.7061 ns and hold +0.1299 ns, top cell area 734,160 um2, wire length
4.7759 m. The mutant draws caught 27 of 30 and 20 of 20 (engine) and 26 of
30 and 19 of 20 (top). The top's own checks and hand-off passed as listed
above. The hand-off's netlists, LEFs, slow-corner SPEFs, functional SDCs and
the engine's functional budgets of release 1.1 are byte for byte those of
``runs/25_shift_reset.rst`` (SHA-256, first 16 digits, in its "Manifest"
section); the GDS files differ in their bytes, and their contents were not
compared.

The ECO
-------

The stage gave what ``runs/27_release_1_2_signoff.rst`` gave: 483 cells added in the logic session and 2 in the shift session, 0
start cells moved, changed or removed (39,203 start cells locked), 799 nets
rerouted by the stage (629 and 241 in the logic session's two incremental
routes, 4 in the shift session), 0 router markers after each detailed route,
and every incremental global route with no gcell edge short of tracks (route
gate). Sign-off's `frozen` check, which compares the start database with the
final one, counts 485 cells added, 0 removed, resized or moved, and 1,053
nets whose wires differ, fill included. The stage's wall time, from the first
session's stamp to the fill's run record, was 33.7 s (19.7 s logic, 12.7 s
shift, 1.0 s fill) against 193.3 s for the top's layout stages from
floorplan to fill in the same run. The copy that moves a
start cell fails the stage as it should:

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

   setup/func/slow_1p08V_125C 0.49585 ns (at least 0), u_bucket_sorter.link[5].drop_event$_DFF_PP0_/Q to u_bucket_sorter.link[5].drops[14]$_DFFE_PP0P_/D
   hold/shift/fast_1p32V_m40C 0.11095 ns (at least 0), reg_write to u_cfg_sync.clear_pending$_DFF_PP0_/D
   frozen: placement 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   goals: cells_moved 0 (at most 0), cells_removed 0 (at most 0), die_area_um2 8.5444e+06 (at most 8.545e+06)
   drop/VDD 0.31392 % (at most 2), drop/VSS 0.33642 % (at most 2)
   port_skew/func/slow_1p08V_125C/clk 0.08696 ns (at most 0.5)
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1582 s
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=28016 cell_area_um2=7.3924e+05 wire_length_um=4.9527e+06 power_mw=148.8 timed_endpoints=59625

The ECO's draws caught 26 of 30 over all modules and 19 of 20 in control
logic; the new logic's drawn mutant (the clear request's second
synchronizer stage stuck at 1) was caught in ``test=bist``. The four
survivors over all modules and the one in control logic lie outside the new
logic and are those of release 1.1's top. The whole run wrote the ECO's
figures to ``runs/signoff.csv`` (``--record``), equal to the committed ones
digit for digit.

Own checks on the ECO's layout
------------------------------

All from this run:

- route gate: every incremental global route of the stage with no gcell
  edge short of tracks;
- floorplan check: every item passes; utilization as placed 52.3% (release
  1.1's placed design, 682,468 um2, and the 485 added cells, 5,088 um2),
  the routed figure, all cells counted, at 54.2%; chains of at most 792
  flops;
- scan shift: 41 of 41 chains deliver the pattern from the description
  regenerated on the ECO's database, `scan_in_top[0]` at 792 flops and
  `scan_in_top[8]` at 472;
- four-state reset run on the patched RTL: pass;
- macro probe on the ECO's routed netlist and the engine's with the patched
  bench: pass, worst bin-to-queue latency 5 cycles, BIST in 5,144 cycles;
- BIST-mode power and drop on the ECO's layout (``signoff run --only power,ir``
  of its BIST variant): 149.14 mW, drop 0.31758% on VDD and 0.34383% on VSS;
- stricter antenna deck on the ECO's GDS: 0 markers (1,379 s); release 1.1's engine and top also 0;
- flat timing, every mode and corner, no TNS, the figures of
  ``runs/27_release_1_2_signoff.rst`` line for line:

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

- hand-off (``make handoff``): ``make handoff`` wrote the three folders, the ECO's
  with its engine budgets, and read the ECO's hand-off SDCs back within
  1.8 ps of its sign-off figures in every mode and corner:

  .. code-block:: text

     readback: PASS savu_tf, 6 sessions within 10 ps of sign-off
     manifest: build/handoff/savu_tf_eco, 17 files, commit 6be7b8ad7ad47cee0fdab2420233cf7b9ef922ff (clean)

.. image:: images/savu_tf_eco_area_28.png

The picture, from this run, shows the 485 added cells (red) among the start
cells, from 2,851 to 3,333 um in x and 25 to 734 um in y.

Budgets and clocks on the ECO's top
-----------------------------------

The hand-off step ran ``make budgets-eco``, which measures the engine's
port budgets on the ECO's routed top as ``make budgets-engine`` does on
release 1.1's, and gathered them with the ECO's views. Against release 1.1's
figures of the same run:

- the engines' `clk` pins are reached 6 to 7 ps later at the slow corner
  (2.100 to 2.342 ns in func, against 2.094 to 2.335) and 2 ps later at the
  fast one (0.823 to 0.920 ns);
- no group's delay or margin moves by more than 24 ps. The largest changes
  are on `scan_out`: its top side exceeds the split by 0.845 ns in func and
  bist (0.825 ns in release 1.1), 18 ps more in shift, and its hold margin
  is 24 ps less (0.188 ns). `bist_fail` leaves the top 0.740 ns of its
  share, and the least hold margin outside the engine is 65 ps (`cfg_win`,
  66 in release 1.1).

Flat timing of this run (``make flat-eco``, slow corner, func) gives the
clock figures of the integration notes' "Clocks" section for release 1.2:
`clk` reaches the 6,315 top registers 3.419 to 3.594 ns after its pin and
the 14,132 engine registers 3.360 to 3.542 ns, all 20,447 within 0.234 ns
and the 16 top SRAMs within 0.109 ns, 8 to 9 ps later than release 1.1's
with the same spread. `reg_clk` reaches its 472 registers 1.162 to 1.211 ns
after its pin (release 1.1: 469 registers, 1.112 to 1.132 ns), a spread of
0.049 ns against 0.019 ns; its port skew in the ECO's sign-off run is
0.030 ns against a limit of 1.5 ns.

``make trace-clock-eco`` (``2934202``, run on this run's build) traced the
shift of `reg_clk`. Each of the 469 registers of release 1.1 is 48 to 87 ps
later on the ECO's top (median 53 ps). Of the tree's 76 nets, 69 keep their
pins and wires; the ECO added one leaf buffer, for its three new registers,
on the branch of `clkbuf_4_3__f__00884_`, and six nets were rerouted with
the same pins. On the path to the earliest register every net keeps its
pins and wires, and the load of the tree's second-level net grew in the
extraction:

.. code-block:: text

   tree __00884_$|^eco_clear_clock: 76 nets before, 77 after
     same: 69
     same pins, wires changed: 6 (clknet_4_4__f__00884_ clknet_leaf_21__00884_ clknet_leaf_24__00884_ clknet_leaf_25__00884_ clknet_leaf_28__00884_ clknet_leaf_4__00884_)
     pins changed: 1 (clknet_4_3__f__00884_)
     new: 1 (eco_clear_clock_8_net)
   clknet_0__00884_: total 61.6 -> 72.6 fF, ground 61.6 -> 70.6 fF, coupled 0.0 -> 2.0 fF
   clknet_2_0_0__00884_: total 93.6 -> 134.2 fF, ground 91.8 -> 109.9 fF, coupled 1.8 -> 24.2 fF
     pins and wires in the DEF files: the same
     after: _10299_ 5.05 fF, wires changed
     after: _10219_ 4.91 fF, wires changed
     after: _10355_ 3.54 fF, wires changed
     after: _10593_ 2.71 fF, wires changed
     after: net21206 2.29 fF, a new net
   clknet_3_2_0__00884_: total 18.7 -> 30.7 fF, ground 18.6 -> 26.5 fF, coupled 0.1 -> 4.1 fF
   clknet_4_4__f__00884_: total 30.0 -> 46.8 fF, ground 28.8 -> 34.1 fF, coupled 1.2 -> 12.7 fF
   clknet_leaf_26__00884_: total 21.7 -> 34.8 fF, ground 20.7 -> 19.7 fF, coupled 1.0 -> 15.1 fF

The nets beside the second-level net are start nets whose pins did not
change but which the incremental global route moved: by the stage's log,
both incremental routes of the logic session left overflow around the new
wires and rerouted the changed nets together with the nets around them. The
others are new nets of the clear's repair. The 779 um net driven by
`clkbuf_2_0_0__00884_`, which every `reg_clk` register is behind, then
takes 23 ps more, and its slew, 0.157 ns against 0.124 ns, adds 17 ps at
the next buffer. The nets on the path to the latest register
(`clkbuf_3_2_0__00884_` on) gain 12 to 17 fF each in the same way, which
widens the spread. The skew between `reg_clk` and `clk` registers does not
enter timing: the crossings are bounded by `set_max_delay
-ignore_clock_latency`, and the reg_clk domain's own paths pass with the
sign-off figures above.

CI
--

``.ci/run`` on a clean clone of ``6be7b8a``, with an empty environment
apart from the tool paths and a new empty HOME, passed in 505 s (8.4
minutes) while the run above took its first minutes on the same cores. Its
three lanes ran every check of ``make ci``, the patched bench and its
bad-input case included (the last line is that of the wrapper that timed
the run):

.. code-block:: text

   equiv: savu_engine 5_stitch passes
   xcheck: pass
   probe: pass, worst bin_to_queue_cycles 5
   eco bench case: fails as expected
   rc=0 secs=505

The same entry point on a clean clone of ``22fa1ea``, the commit of this
record's first version, passed in 366 s (6.1 minutes) on the machine with
nothing else running.

Open
----

- The bench model keeps a lone held hit's event as a range without an end,
  where the interface bounds it by the link's next transfer, and it dates a
  hit that arrives in the cycles between the model's base and the design's
  by its transfer, so the bench makes no clear then.
- The interface's statement that `CLEAR_BUSY` falls only after a snapshot
  taken after the cut has arrived cannot show at the ports in functional
  mode, where the next snapshot always lands before the read that follows;
  only the test-mode sweep checks it. The committed case of ``f393705``
  (``make eco-bench-case``, in CI) now repeats the mutant that it catches:

  .. code-block:: text

     BENCH FAIL at 277540720: test mode sweep, step 4: DROP4 read 6 right after CLEAR_BUSY fell, at most 0 events since the window opened
     eco bench case: fails as expected

- The `reg_rst_n` case whose request is dropped never occurs in functional
  mode, and the bench accepts either outcome.
- The draw over all modules meets its bar with no mutant to spare: 26 of
  30 (86.7%) against 85%, where 25 would fail.
- The lock check is not applicable in a clone outside the project's folder.
- ``build/signoff/steps.tsv`` gives release 1.1's two antenna decks the time
  until the script collects them, not their own run time, which only their
  logs give.
