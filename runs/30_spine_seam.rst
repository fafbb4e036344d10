30: release 1.4, the spine's memory rows set apart, signed off in one clean-checkout make signoff
=================================================================================================

Stage reached: the kit's DRC decks, run on windows around each kit memory
of release 1.3's GDS, break NW.b and M2.b along the whole seam where the
spine's two rows of memories abutted, which sign-off's DRC had passed. The
top is laid out again with the rows 2.10 um apart and the seam blocked on
Metal1 to Metal4, the ECOs of releases 1.2 and 1.3 are applied to it by
their stages. A clean-clone ``make signoff`` of ``e453d57`` passed every
step but the hand-off's readback of the top's written SDCs, which are now
written on sign-off's parasitics; one ``make signoff`` on a clean clone of
``bab69e1`` with an empty build folder gave SIGNOFF PASS for the engine and
for release 1.4's top, plain and under the release bars, with every own
check, the new kit DRC check at both levels among them, and the hand-off.

The fault
---------

The memories (`RM_IHPSG13_2P_256x32_c2_bm_bist`) draw NWell and Metal4 up to
their boundary and Metal2 within 0.03 um of it on the edge away from their
pins. The spine placed its north row mirrored on top of its south row, those
edges touching, so each of the four column pairs broke the kit's NWell
spacing (NW.b, 0.62 um) and Metal2 spacing (M2.b, 0.21 um). Sign-off's DRC
notes that it takes the kit's memory as a black box and does not check it
inside; it passed release 1.3 (``runs/29_release_1_3_crossings.rst``).

``scripts/kit_drc.py`` cuts a window around each memory (its box grown by
10 um, with 30 um of context whose markers do not count), keeps the memory
and every cell that reaches into the window whole, runs the kit's
``run_drc.py`` with every main table and the extra rules
(``sg13g2_maximal.drc``) on it, and confirms each marker on a flat cut of
its clip. On release 1.3's GDS, rebuilt from ``427c73e`` in a folder of its
own for this record:

.. code-block:: text

   kit_drc: 8 kit macro instances under savu_tf, 2 kinds and orientations
   kit_drc: RM_IHPSG13_2P_256x32_c2_bm_bist_r0 alone: 0 markers of the kit's own layout
   kit_drc: RM_IHPSG13_2P_256x32_c2_bm_bist_r0m alone: 0 markers of the kit's own layout
   kit_drc: M2.b: 84 markers, at (63.535, 1194.450); (62.710, 1194.450); (347.395, 1194.450) and more
   kit_drc: NW.b: 16 markers, at (478.900, 1194.475); (764.450, 1194.475); (62.400, 1194.475) and more
   kit_drc: 8 windows, 0 markers of the kit's own layout and 16 not on the flat cut not counted, 100 counted
   kit_drc: FAIL

Each column pair gives 21 M2.b and 4 NW.b markers at y = 1194.48 um; the
NW.b markers of the first pair lie at x = 62.79, 348.34, 479.29 and
764.84 um (centres), and those of the others at the same places in their
memories, such as 1096.18 and 2319.61 um.

Three things about the decks showed up on the way. The extra rules crashed
(signal 11) at the 15 threads that ``run_drc.py`` gives them by default, so
they run on one. A clip made with KLayout's own clip, which cuts cells into
variants, left 1,607 markers in the first clip, almost all at cut edges, and
187 once every instance was kept whole. And the deck's deep mode gives the
extra rules' M2.c1 (Metal2 endcap over Via1) inside the memories, 60 um from
any edge, in every window with two memories, also in the bad-input case of
two memories alone, where the memory alone gives none and a flat cut of the
same place gives none either. The confirmation on a flat cut (within 10 um
of the marker, in the decks' flat mode, any rule) drops those 16 and keeps
every NW.b and M2.b marker at the seam.

The fix
-------

The seam is 2.10 um, five horizontal track steps, the fewest over the NWell
spacing between nets (NW.b1, 1.8 um), which clears every metal spacing too.
It lies inside both rows' 6 um halos, and the floorplan blocks it on
Metal1 to Metal4, so that no wire runs there beside the memories' edge
shapes. The north row moves up by the seam and the south row keeps its
place. The die, the engines, the keep-out and the other macros do not move.

.. image:: images/spine_seam_29.png
   :width: 600

.. image:: images/spine_seam_30.png
   :width: 600

Release 1.3's GDS (first) and release 1.4's (second), x 50 to 80 um and
y 1186 to 1203 um: NWell green, Metal2 blue, Metal4 orange, Metal5 purple
(``scripts/gds_picture.py``, ``make picture-seam``).

Where the seam goes
-------------------

The spine's height is fixed by the engines (472.06 um), so a seam comes out
of one channel or both. Each layout below was built in a folder of its own
from the floorplan to global route, with the current engine and
synthesis. "Short" is the route gate's count of gcell edges short of tracks
at the end of the first global route (``tools/route_gate.sh``), "over" the
edges over the adjusted capacity and by how many tracks, "tightest" the
router's tightest area, and setup the slow corner after the repair rounds
at global route (ns). A dash is a figure that was not kept.

=====================================  =====  ============  ========  =====
Seam, taken from, blocked              Short  Over          Tightest  Setup
=====================================  =====  ============  ========  =====
none (release 1.1's top)               0      2874 / 3993   136%      0.675
3.78 um, south, no                     27     4111 / 6723   142%      0.488
3.78 um, south, yes                    43     4747 / 8977   152%      0.479
3.78 um, north, no                     49     1684 / 2063   -         0.704
3.78 um, north, yes                    1      2317 / 2822   143%      0.476
3.78 um, half each, no                 7      2893 / 3843   -         -
3.78 um, half each, yes                6      3241 / 4352   144%      0.042
2.10 um, half each, no                 176    6889 / 11717  149%      0.218
2.10 um, north, yes                    0      2955 / 3680   130%      0.073
=====================================  =====  ============  ========  =====

The first layout took a seam of one row height from the south channel and
ended with its tightest area at the track FIFO's south half. Summed by zone,
its south channel's horizontal overflow was 2,559 tracks against release
1.1's 919 (3,630 with the seam blocked), so the south channel, which
carries the lanes and repeaters of `u_engine2` and `u_engine3` and the
FIFO's wires, keeps its height. With the south row in place, blocking the
seam took the first route from 49 edges short to 1; with it moved, from 27
to 43, so the block is kept for what it keeps out of the seam, not for the
route. The one edge stayed when the router was given 150 rounds instead of
100: the route ends by itself at round 77 either way. The chosen seam is
the fewest track steps over NW.b1 from the north channel, blocked: no edge
short, the tightest area at 130% against release 1.1's 136%, and setup met
after the first repair round.

Every change of the spine re-places the ports (on the same edges and in the
same regions) and so the whole top: the same seam split between the
channels instead of taken from one moved the first route from 1 edge short
to 6. The top's first global route stays the flow's narrowest step.

The new layout
--------------

Every port is re-placed on its own edge and in its own region, since the
pin placer takes the new memory positions, and so is every cell of the top.
The engine does not change (its final DEF and views are rebuilt equal).
The stages of both ECOs ran unchanged but for one: release 1.3's stage
found the register reset's synchronizer through a repair buffer at its
test-mode mux, where the first build's query expected it to drive the mux
directly, and now follows repeaters there.

.. code-block:: text

   eco: 11_eco_clear adds 449 cells, moves or changes 0 start cells and removes 0
   eco: 11_eco_clear_shift adds 2 cells, moves or changes 0 start cells and removes 0
   eco_sync: 313 reset pins moved from _08662_ to eco_sync_main_reset_net
   eco_sync: 58 reset pins moved from _02427_ to eco_sync_main_reset_net
   eco_sync: 4 reset pins moved from _01365_ to _19182_
   eco: 11_eco_sync adds 18 cells, moves or changes 0 start cells and removes 0

Release 1.2's ECO adds 449 and 2 cells (483 and 2 on release 1.1's earlier
top), release 1.3's 18 (17): its six cells and twelve repair buffers.

=====================================  ================  ================
Flow figure (ns), top of release 1.1   Earlier layout    Release 1.4
=====================================  ================  ================
setup after detailed routing           +0.696            +0.402
setup / hold after the top's ECO       +0.695 / +0.136   +0.395 / +0.132
hold after the shift session           +0.136            +0.137
=====================================  ================  ================

.. image:: images/savu_tf_route_v1_4.png
   :width: 700

Release 1.4's routed top (``flow/picture.tcl`` on the final DEF, scaled to
1,400 pixels): the seam is too narrow to show at this scale.

Sign-off
--------

.. code-block:: sh

   git clone <repository> savu && cd savu        # at bab69e1
   mkdir build                                    # empty, under /var/cache
   make signoff                                   # scripts/signoff_all.sh

The first clean-clone run, of ``e453d57`` (13:19 to 15:13, 114 minutes on
15 cores, the machine otherwise quiet until its release step), passed
every step but the last: the hand-off's readback of the top's written SDCs
(section "Hand-off" below). ``bab69e1`` changes only how those SDCs are
written, and its run below is the release's: 131 minutes (15:38 to
17:49), the machine otherwise quiet but for a CI run. Its sign-off
figures equal the first run's. A clean-clone CI run of ``e453d57``
(``.ci/run``, with an empty home folder) shared the cores with the first
run's release step from 15:00 and passed in 9.6 minutes; one of
``bab69e1`` shared them with the second run from 15:43 and passed in 10.7
minutes.

.. code-block:: text

   SIGNOFF PASS savu_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS savu_tf_sync: 30 passed; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS savu_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults      (--release)
   SIGNOFF PASS savu_tf_sync: 31 passed; not applicable: lock, rebuilt, faults                     (--release)
   drc: the kit's extra rules were not run: this is a release of over 10,000 cells; density was not checked  (--release)

   setup/func/slow_1p08V_125C 0.42969 ns (at least 0), u_bucket_sorter.link[3].drop_event$_DFF_PP0_/Q to u_bucket_sorter.link[3].drops[11]$_DFFE_PP0P_/D
   recovery/shift/slow_1p08V_125C 0.17051 ns (at least 0), rst_n to u_bin2.write_addr_q[3]$_DFF_PP0_/RESET_B
   hold/shift/fast_1p32V_m40C 0.12644 ns (at least 0), u_cfg_sync.clear_snapshot$_DFFE_PP_/Q to u_cfg_sync.clear_seen$_DFFE_PP0P_/D
   hold/func/fast_1p32V_m40C 0.13367 ns (at least 0), u_track_fifo.u_high_collar.op_read$_DFF_PP0_/Q to u_track_fifo.u_high.u_macro/A_BIST_REN
   port_skew/func/slow_1p08V_125C/clk 0.057979 ns (at most 0.5); reg_clk 0.036507 ns (at most 1.5)
   frozen: placement 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes; 18 cells added, 63 nets rerouted
   goals: cells_moved 0 (at most 0), cells_removed 0 (at most 0), die_area_um2 8.5444e+06 (at most 8.545e+06)
   drop/VDD 0.34242 % (at most 2), drop/VSS 0.32683 % (at most 2); BIST 0.34867 % and 0.33525 %
   drc: black boxes, not checked inside: savu_engine (passed in build/signoff/savu_engine/report.json)
   drc: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1946 s
   PASS  mutants      2 of 2 items passed, 1393 s

The lock check is not applicable in a clone outside the project's folder;
``signoff lock`` in the project's folder passed (LOCK PASS, 0 of 2 locked
files missing or changed). The frozen check holds
release 1.3's ECO to release 1.2's routed top of this run.

Own checks on release 1.4's layout:

.. code-block:: text

   kit_drc: 8 windows, 0 markers of the kit's own layout and 16 not on the flat cut not counted, 0 counted      (top, 2,410 s)
   kit_drc: 2 windows, 1024 markers of the kit's own layout and 0 not on the flat cut not counted, 0 counted    (engine, 1,047 s)
   kit_drc: NW.b: 4 markers ...; M2.b: 21 markers ...; kit drc case: fails as expected                          (1,172 s)
   route gate: PASS build/savu_tf/8_global_route.log          (route 1: 0 edges short; route 2: 0 edges short)
   check_floorplan: PASS utilization: 52.4% (cells 689692 um2, macros 770133 um2, placeable 2785149 um2; target 52%, 5 below to 2 above)
   check_floorplan: PASS channels: 2 channels between engines: u_engine2|u_engine3 40.00 um, u_engine0|u_engine1 40.00 um; over 40 um or holding cells: none
   scan_shift: PASS, 41 of 41 chains deliver the pattern
   xcheck: pass
   probe: pass, worst bin_to_queue_cycles 5
   flat boundary case: fails as expected
   sync stage case: fails as expected
   eco stage case: fails as expected
   strict_antenna: savu_tf_sync ran in 2135 s; count_markers: 0 markers
   strict_antenna: savu_engine ran in 828 s; count_markers: 0 markers

The engine's 1P memory alone gives 1,024 markers of its own
(`metal1_pin_Offgrid`, its pins' Metal1 off the grid), which the engine's
windows give again and the check counts apart. The engine's sign-off
figures equal release 1.3's in ``runs/signoff.csv`` (setup +0.389 ns, hold
+0.070 ns; mutants 27 of 30 and 20 of 20). The engine's, release 1.1's
flow's and release 1.4's final DEFs hash the same in both clean-clone runs,
and every sign-off figure but the bench's run time is equal.

Flat timing across the hierarchy (ns):

======  ======  =====  =====
Mode    Corner  Setup  Hold
======  ======  =====  =====
func    slow    0.389  0.336
func    fast    2.747  0.117
shift   slow    0.171  0.336
shift   fast    4.381  0.117
======  ======  =====  =====

bist equals func. The shift-mode reset into `u_engine0` has +0.500 ns
(+0.324 ns on release 1.3), and the worst shift path at slow is now the
top's own recovery from `rst_n` into `u_bin2`, +0.171 ns where release 1.3
had +0.942 ns on another path. This path was not traced further. `clk`
reaches all 20,447 registers 3.218 to 3.386 ns after its pin (3.360 to 3.594 ns before), and `reg_clk`
its 474 registers 1.004 to 1.064 ns after its pin.

Hand-off
--------

The first run's hand-off failed its readback: the top's written func and
bist SDCs, timed alone with sign-off's parasitics, gave setup 2.7708 ns at
the fast corner against sign-off's 2.7853 ns (14.4 ps, over the readback's
10 ps), at ``scan_out_eng0[7]``, an output whose budget counts from a
reference register's clock arrival. One written SDC holds for all three
corners, so the hand-off session picks the register nearest the mean
arrival at every corner, where sign-off picks one at each corner alone.
The session took the arrivals from the layout's own extraction. Timed in
one session with all three corners (``sta``, the top's netlist, the source
func constraints), the mean arrival of `clk` at the top's registers and
memories is 3.261, 1.989 and 1.276 ns at slow, typical and fast on that
extraction and 3.302, 2.047 and 1.342 ns on sign-off's; the register picked
on the first, ``u_track_fifo.trk_data[7]``, lies 12.0, 13.1 and 13.5 ps
before sign-off's means, and sign-off's own pick at the fast corner,
``u_bin5.read_addr_q[0]``, 0.3 ps after its mean.

``bab69e1`` has the sessions read a sign-off run's parasitics: the engine's
and the top's own runs, and for release 1.1's top, whose written SDCs the
engine budgets read, a parasitics-only sign-off run in
``build/signoff/savu_tf.parasitics`` that make runs when its inputs change
(116 s on the first run's build, 142 s in the release run). Make stops when the parasitics are missing (``No rule to make
target 'build/signoff/savu_engine/parasitics/slow_1p08V_125C.spef'`` on an
empty build folder). The top's reference is now a memory's clock pin,
``u_bin3.u_sram.u_macro/A_CLK``, 7.5 ps before sign-off's slow mean and
6.7 ps after its fast mean, the nearest pin to all three. ``make handoff``
rerun on the first run's build at ``bab69e1``, and the release run's hand-off:

.. code-block:: text

   readback: PASS savu_engine, 6 sessions within 10 ps of sign-off      (at most 1.4 ps; 3.7 ps before)
   readback: PASS savu_tf, 6 sessions within 10 ps of sign-off          (release 1.4's top: +6.7 ps at fast in func and bist, 0 elsewhere)
   manifest: build/handoff/savu_tf_sync, 17 files, commit bab69e1ba47587df78f65ee09d43f2e6be04e79c (dirty)

The release run's manifests name ``bab69e1`` as dirty, because the sign-off
runs' ``--record`` wrote release 1.4's rows into the clone's
``runs/signoff.csv``, which this record's commit carries (the rerun on the
first run's build, whose file had been restored, wrote it clean).

Measured as in the integration notes, section "Budgets" (``make
budgets-eco``), release 1.4's top reaches the engines' `clk` pins 1.917
to 2.131 ns after its own at the slow corner in func and 0.759 to 0.841 ns
at the fast one (2.100 to 2.342 and 0.823 to 0.920 ns in release 1.3). The
top side of `scan_in` and `scan_out` exceeds the split by 0.412 and
0.526 ns in func and bist, which the engine's own margins (1.548 and
0.434 ns) cover; `bist_fail` leaves the top 0.188 ns of its share (0.740 ns
in release 1.3), and the least hold margin outside the engine is 54 ps
(`bkt_data`, 65 ps at `cfg_win` in release 1.3).

Steps
-----

From ``build/signoff/steps.tsv`` (seconds):

.. code-block:: text

   step                 status  seconds
   build-engine         pass    63
   route-gate-engine    pass    0
   floorplan-engine     pass    31
   signoff-engine       pass    1257
   signoff-engine-bist  pass    227
   scan-engine          pass    32
   build-top            pass    241
   route-gate-top       pass    0
   floorplan-top        pass    254
   build-eco            pass    58
   route-gate-eco       pass    1
   eco-stage-case       pass    22
   build-sync           pass    79
   route-gate-sync      pass    2
   sync-stage-case      pass    14
   picture-sync         pass    3
   floorplan-sync       pass    678
   signoff-sync         pass    1955
   signoff-sync-bist    pass    276
   scan-sync            pass    135
   flat-timing-sync     pass    206
   flat-boundary-case   pass    123
   four-state-sync      pass    1
   probe-netlist-sync   pass    104
   release-engine       pass    676
   release-sync         pass    1152
   handoff              pass    256
   kit-drc-case         pass    1172
   antenna-engine       pass    828
   kit-drc-engine       pass    1047
   antenna-sync         pass    2135
   kit-drc-sync         pass    2410

The antenna and kit DRC runs went beside the sign-off runs; the table gives
each one's own time.

Not run, or not checked
-----------------------

- Release 1.1's and release 1.2's own sign-off runs and checks (``make
  signoff`` leaves them to ``scripts/signoff_all.sh --earlier``). Their
  layouts, which now carry the seam too, were rebuilt, route-gated and
  stage-cased in this run; the kit DRC check did not run on them.
- The kit DRC check's windows reach 10 um around each kit memory; the rest
  of the die rests on sign-off's DRC, and the kit's density rules are left
  out of the windows. At the top it takes the top's own memories; the
  engine's are checked in the engine's GDS, whose windows end 2 um outside
  the engine's edge.
- The flat confirmation drops a deep-mode marker when no marker of any rule
  on a flat cut within 10 um touches it. It dropped 16 M2.c1 markers on
  release 1.4's GDS, 16 on release 1.3's and 4 in the bad-input case, all
  inside memories; a real fault that the flat cut cannot show within 10 um
  would be dropped too.
- The written SDCs hold one reference for the port budgets at all three
  corners; on release 1.4's top it lies 6.7 ps from sign-off's own
  reference at the fast corner, which leaves the readback 3.3 ps of its
  10 ps. Per-corner written SDCs were not tried.
- The open items of release 1.3's record stand: the test-mode bound of 40
  cycles for `CLEAR_BUSY`, the derived 8-cycle bound of the reset image,
  and sign-off's own bench stop on the RTL assertion, which never fires.

