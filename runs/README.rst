Runs
====

Every run that decided something has a record in this folder. Figures are
slow-corner setup (WNS, TNS) and fast-corner hold, in ns, from the flow's own
reports unless a record names the sign-off report. Overflow is the global
router's, DRC the router's count. Area is kit cells and macros in um2.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01_first_synthesis
     - engine
     - synthesis, `SLOTS` 6 to 8
     - 
     - 
     - 
     - 
     - 
     - 540,110 at 6
   * - 02_engine_grid
     - engine
     - power grid
     - 
     - 
     - 
     - 
     - 
     - 
   * - 03_engine_placement
     - engine
     - clock tree
     - +0.712
     - 0
     - +0.100
     - none at a trial global route
     - 
     - 623,818
   * - 04_top_outline
     - top
     - placement (900-flop chains)
     - 
     - 
     - 
     - 
     - 
     - 797,440 cells, 770,133 macros
   * - 05_top_reset_tree
     - top
     - placement (900-flop chains)
     - +0.080
     - 0
     - 
     - 
     - 
     - 
   * - 06_top_scan_chains
     - top
     - stitch failed; clock tree on the 900-flop copy
     - +0.761
     - 0
     - +0.100
     - none at a trial global route (-0.897 there)
     - 
     - 
   * - 07_regions
     - both
     - global route for reading
     - -0.897 top, +0.716 engine
     - 
     - 
     - none
     - 
     - 
   * - 08_mutants
     - both
     - mutants and coverage
     - 
     - 
     - 
     - 
     - 
     - 
   * - 09_engine_route
     - engine
     - GDS and sign-off
     - +0.346
     - 0
     - +0.067
     - none over the real tracks
     - 0
     - 636,339
   * - 10_engine_signoff
     - engine
     - sign-off, SIGNOFF PASS
     - +0.389
     - 0
     - +0.070
     - none
     - 0
     - 636,339
   * - 11_flat_timing_trial
     - both
     - flat timing on the engine and a routed top trial
     - -0.802 top trial
     - -28.07
     - -3.885 shift
     - 
     - 56 (trial database)
     - 
   * - 12_top_route
     - top
     - fill and GDS
     - +0.256
     - 0
     - +0.137
     - none over the real tracks
     - 2
     - 729,710 cells, 770,133 macros
   * - 13_top_signoff
     - top
     - sign-off, FAIL (shift mode, GDS merge)
     - +0.232 func, -2.281 shift recovery
     - 0 func
     - +0.118 func, -3.000 shift
     - none
     - 10 markers
     - 729,683 cells

   * - 14_rtl_freeze
     - both
     - RTL freeze, coverage in CI
     - 
     - 
     - 
     - 
     - 
     - 
   * - 15_top_shift_mode
     - top
     - fill and GDS, sign-off timing and clocks
     - +0.147 (ECO), +0.208 sign-off
     - 0
     - +0.139 (ECO), +0.069 sign-off shift
     - none over the real tracks
     - 2
     - 
   * - 16_top_signoff
     - both
     - sign-off, engine SIGNOFF PASS, top SIGNOFF OPEN (mutants only)
     - +0.131 (ECO), +0.159 sign-off and flat
     - 0
     - +0.134 (ECO), +0.112 sign-off shift, +0.093 flat shift
     - none over the real tracks
     - 2 router, 0 DRC
     - 729,641 cells, 770,133 macros
   * - 17_top_52
     - top
     - sign-off, top SIGNOFF PASS on the die sized for 52%
     - +0.292 (ECO), +0.334 sign-off
     - 0
     - +0.137 (ECO), +0.088 sign-off shift
     - 4 gcell edges short of tracks
     - 1 router, 0 DRC
     - 730,889 cells, 770,133 macros
   * - 19_bench_latency
     - both
     - macro probe on the RTL and routed netlists, function and gate-level sign-off runs
     - 
     - 
     - 
     - 
     - 
     - 
   * - 20_handoff
     - both
     - hand-off views, SDCs timed again within 10 ps of sign-off, engine budgets, scan chain descriptions
     - +0.334 (read-back)
     - 0
     - +0.088 (read-back, shift)
     - 
     - 
     - 
   * - 21_top_closure
     - top
     - layouts judged at global route; chosen one routed with no router marker
     - +0.317 (ECO)
     - 0
     - +0.139 (ECO)
     - 1 gcell edge short of tracks
     - 0 router
     - 722,469 cells, 770,133 macros
   * - 22_bist_netlist
     - both
     - march test of all 16 macros on the routed netlists of the whole block
     - 
     - 
     - 
     - 
     - 
     - 
   * - release_1.0
     - both
     - clean-checkout make signoff: both levels SIGNOFF PASS, release runs pass, hand-off
     - +0.389 engine, +0.486 top, +0.389 flat
     - 0
     - +0.070 engine, +0.031 top, +0.036 flat
     - 1 gcell edge short of tracks
     - 0 router, 0 DRC
     - 722,469 cells, 770,133 macros
   * - 23_route_gate
     - top
     - layouts judged at global route; chosen one to GDS: first global route with no edge short, detailed route within 0.02 ns of global route, shift-mode hold repaired on the routed wires
     - +0.695 (ECO)
     - 0
     - +0.136 (ECO)
     - none short of tracks
     - 0 router
     - 731,820 cells, 770,133 macros
   * - 24_clean_signoff
     - both
     - clean-checkout make signoff of b018b49: both levels SIGNOFF PASS; flat timing misses in shift at slow
     - +0.389 engine, +0.312 top (+0.698 func), -0.820 flat (shift)
     - -587.469 flat (shift)
     - +0.070 engine, +0.130 top, +0.117 flat
     - none short of tracks
     - 0 router, 0 DRC
     - 731,820 cells, 770,133 macros
   * - 25_shift_reset
     - both
     - engines' reset budget in shift mode, reset net rebuilt on the routed wires; clean-checkout make signoff of e1d6cb0: both levels SIGNOFF PASS, release runs pass, flat timing passes in every mode (release 1.1)
     - +0.389 engine, +0.706 top, +0.324 flat (shift)
     - 0
     - +0.070 engine, +0.130 top, +0.117 flat
     - none short of tracks
     - 0 router, 0 DRC
     - 734,155 cells, 770,133 macros
   * - 26_counter_clear_eco
     - top (ECO)
     - release 1.2's counter clear as an ECO on the routed top before fill, fill and GDS; one whole run of the ECO configuration on the working build: frozen, equiv and timing pass, lvs (engine GDS merged again in the working build) and mutants (no clear cases in the bench yet) do not
     - +0.496 top (sign-off, func)
     - 0
     - +0.111 top (sign-off, shift)
     - none short of tracks (incremental)
     - 0 router
     - 485 cells added, none moved or removed
   * - 27_release_1_2_signoff
     - both, top (ECO)
     - clean-checkout make signoff of ca3a113 (engine and release 1.1 top SIGNOFF PASS, plain and release; ECO and every own check on its layout), the ECO's whole and release runs again at af31075 after a stale pending row went: ECO SIGNOFF PASS, plain and release
     - +0.389 engine, +0.706 top 1.1, +0.496 top 1.2, +0.324 flat (shift)
     - 0
     - +0.070 engine, +0.130 top 1.1, +0.111 top 1.2, +0.111 flat (shift)
     - none short of tracks
     - 0 router, 0 DRC
     - 739,243 cells (ECO), 770,133 macros
   * - 28_release_1_2_clean_signoff
     - both, top (ECO)
     - clean-checkout make signoff of 6be7b8a (design of 74b1d1d) in one script run on a machine with nothing built: engine, release 1.1 top and ECO SIGNOFF PASS, each plain and under the release bars, every own check on the ECO's layout and the hand-off with the engine budgets measured on the ECO's top; reg_clk's later insertion traced to new and rerouted wires beside its tree
     - +0.389 engine, +0.706 top 1.1, +0.496 top 1.2, +0.324 flat (shift)
     - 0
     - +0.070 engine, +0.130 top 1.1, +0.111 top 1.2, +0.111 flat (shift)
     - none short of tracks
     - 0 router, 0 DRC
     - 739,243 cells (ECO), 770,133 macros
   * - 29_release_1_3_crossings
     - both, top (ECO)
     - release 1.3's crossing repairs as an ECO on release 1.2's routed top; clean-checkout make signoff of 2d3bcd7: engine and release 1.3 SIGNOFF PASS, each plain and under the release bars, every own check on release 1.3's layout and the hand-off; the crossing tests fail on release 1.2's RTL in every group
     - +0.389 engine, +0.496 top 1.3, +0.324 flat (shift)
     - 0
     - +0.070 engine, +0.130 top 1.3, +0.117 flat
     - none short of tracks (incremental)
     - 0 router, 0 DRC
     - 739,511 cells (ECO), 770,133 macros
   * - 30_spine_seam
     - both, top (ECO)
     - release 1.4: the spine's memory rows 2.10 um apart, blocked on Metal1 to Metal4, after the kit's decks found NW.b and M2.b broken where they abutted (100 markers on release 1.3's GDS, which sign-off had passed); the top laid out again, both ECOs applied; the written SDCs' port reference picked on sign-off's parasitics after a clean-checkout run of e453d57 failed only its readback (14.4 ps); clean-checkout make signoff of bab69e1: engine and release 1.4 SIGNOFF PASS, each plain and under the release bars, every own check with the kit DRC check at both levels, and the hand-off (readback within 6.7 ps)
     - +0.389 engine, +0.430 top 1.4 (+0.171 shift recovery), +0.171 flat (shift)
     - 0
     - +0.070 engine, +0.126 top 1.4, +0.117 flat
     - none short of tracks
     - 0 router, 0 DRC
     - 735,570 cells (ECO), 770,133 macros
