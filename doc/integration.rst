Savu-TF integration notes
=========================

Savu-TF is placed in the chip as one hard block, the top `savu_tf`, with its
four engine partitions `savu_engine` already inside. The outline is a 3:2
rectangle of 3,580.64 x 2,386.28 µm (die area 3,580.72 x 2,387.62 µm from
the origin) with a keep-out of 716.56 x 795.43 µm at the northeast corner
for the chip's process and temperature monitor. The ports and registers are
specified in the Savu-TF interface, and the floorplan and budgets are
derived in the Savu-TF plan.

Figures below come from the clean-checkout run of release 1.1
(``runs/25_shift_reset.rst``), unless a section names another run.

Release 1.4
-----------

Release 1.4 is the release to integrate. It is release 1.3's design with
the spine's two rows of memories 2.10 µm apart (the Savu-TF plan, section
"Spine"): the top is laid out again from its floorplan and both ECOs are
applied to it as before. For integration it differs from release 1.3 in
these points:

- The outline, the keep-out, the engines, the south row of memories and
  every other macro keep their places; the north row stands 2.10 µm higher.
  Every port keeps its edge and its region, but the ports' positions are
  new, so the chip takes the top's LEF, GDS and the other views from this
  release's hand-off (``make handoff``, ``build/handoff/savu_tf_sync/``).
- The scan chains keep their ports; the top's `clk` chains hold at most
  792 flops and the `reg_clk` chain 474, as in release 1.3, but the chains
  are stitched by location on the new placement, so the order of the flops
  is new, and the hand-off's scan chain description gives it.
- The timing, drop, budget and clock figures below replace release 1.3's.
  The other sections give release 1.1's figures.

The figures come from the clean-checkout run of ``runs/30_spine_seam.rst``
(``bab69e1``). The top's own sign-off gives setup +0.430 ns (func and
bist, slow) and +0.171 ns of recovery in shift, and hold +0.134 ns (func
and bist, fast) and +0.126 ns in shift (fast). Flat timing across the
hierarchy gives, in ns:

======  ======  =====  =====  ==================
Mode    Corner  Setup  Hold   Top's own sign-off
======  ======  =====  =====  ==================
func    slow    0.389  0.336  0.430 / 0.406
func    fast    2.747  0.117  2.785 / 0.134
bist    slow    0.389  0.336  0.430 / 0.406
bist    fast    2.747  0.117  2.785 / 0.134
shift   slow    0.171  0.336  0.171 / 0.383
shift   fast    4.381  0.117  4.381 / 0.126
======  ======  =====  =====  ==================

The written SDCs of release 1.4's top read back within 6.7 ps of its
sign-off figures. Their port budgets count from a memory's clock pin
(``u_bin3.u_sram.u_macro/A_CLK``), the pin whose arrival lies nearest the
mean at all three corners on sign-off's extraction, where sign-off itself
picks one register at each corner. The top's static drop is 0.342% on VDD and 0.327% on
VSS in functional mode, and 0.349% and 0.335% in BIST mode. `clk` port skew
at the slow corner is 0.058 ns and `reg_clk`'s 0.037 ns. Flat timing (slow
corner, func) gives `clk` to all 20,447 registers of both levels 3.218 to
3.386 ns after its pin (spread 0.168 ns), the 6,315 top registers 3.236 to
3.386 ns, each engine's 3,533 registers within 0.149 ns and the 16 top
SRAMs within 0.091 ns; `reg_clk` reaches its 474 registers 1.004 to 1.064 ns
after its pin. The shift-mode reset reaches `u_engine0`'s registers with
+0.500 ns to spare in flat timing.

Measured as in "Budgets" below (``make budgets-eco``), release 1.4's top
reaches the engines' `clk` pins 1.917 to 2.131 ns after its own at the slow
corner in func and 0.759 to 0.841 ns at the fast one, about 0.2 and 0.07 ns
earlier than release 1.3's. The top side of `scan_in` and `scan_out`
exceeds the split by 0.412 and 0.526 ns in func and bist, which the engine's
own margins (1.548 and 0.434 ns) cover; `bist_fail` leaves the top 0.188 ns
of its share, and the least hold margin outside the engine is 54 ps
(`bkt_data`). ``make handoff`` gives these budgets in
``build/handoff/savu_tf_sync/budgets/``, and the engine's own folder those
measured on the top of release 1.1's flow, which now carries the seam too.

Release 1.3
-----------

Release 1.4 replaces release 1.3's layout, which breaks the kit's spacing
rules at the spine (the Savu-TF design review, L1). Release 1.3 is release 1.1 with the counter
clear of release 1.2 (Savu-TF interface, section "Counter clear (release
1.2)") and the repaired crossings between the register and the main domain
(section "Resets"), each added to the routed top as an ECO, release 1.3's on
release 1.2's layout. The outline, the keep-out, every port and pin
position, the engines and the macros are those of release 1.1, and no cell
of release 1.1 or 1.2 moved. The top's views of release 1.3 are gathered by
``make handoff`` in ``build/handoff/savu_tf_sync/`` (file names as release
1.1's, `savu_tf.*`), and the engine's are unchanged. Release 1.1's own top
views stay available through ``make handoff-top`` and release 1.2's through
``make ECO_LEVEL=savu_tf_eco handoff-eco``.

For integration the release differs from release 1.1 in these points:

- `rst_n` must be asserted at power-up, because the register side of the
  crossings takes its reset from it. `reg_rst_n` alone keeps the image that
  the main domain holds and the status word that the register domain
  captured.
- `CLEAR` (0x06) is a new register. Software writes 1 to it, polls until
  `CLEAR_BUSY` reads 0 (at most 32 `reg_clk` cycles, 40 in test mode), and
  every later read of a counter then shows only events after the cut.
- The ECOs' nine flops joined two of the top's chains: the one on
  `scan_in_top[0]` holds 792 flops (788 in release 1.1) and the `reg_clk`
  chain on `scan_in_top[8]` holds 474 (469). The other chains and every
  engine chain are unchanged. The scan chain description in the hand-off
  views gives the new order.
- The top's timing, drop, budget and clock figures are those below. The
  other sections give release 1.1's figures.
- ``make handoff`` gives the engine budgets measured on release 1.3's top
  in ``build/handoff/savu_tf_sync/budgets/`` (``make budgets-eco``); the
  engine's own folder keeps those of release 1.1's top.

The figures of release 1.3 come from the clean-checkout run of
``runs/29_release_1_3_crossings.rst`` (``2d3bcd7``). The top's own sign-off
gives setup +0.496 ns (func and bist, slow) and +0.942 ns of recovery in
shift, and hold +0.130 ns (func and bist, fast) and +0.130 ns in shift
(fast). Flat timing across the hierarchy gives, in ns:

======  ======  =====  =====  ==================
Mode    Corner  Setup  Hold   Top's own sign-off
======  ======  =====  =====  ==================
func    slow    0.389  0.336  0.496 / 0.364
func    fast    2.811  0.117  2.792 / 0.130
bist    slow    0.389  0.336  0.496 / 0.364
bist    fast    2.811  0.117  2.792 / 0.130
shift   slow    0.324  0.294  0.942 / 0.294
shift   fast    4.328  0.117  4.538 / 0.130
======  ======  =====  =====  ==================

The written SDCs of release 1.3's top read back within 1.8 ps of its
sign-off figures. The top's static drop is 0.314% on VDD and 0.336% on VSS
in functional mode, and 0.318% and 0.344% in BIST mode. `clk` port skew at
the slow corner is 0.087 ns and `reg_clk`'s 0.030 ns.

Measured as in "Budgets" in that run (``make budgets-eco``), release 1.3's
top reaches the engines' `clk` pins 6 to 7 ps later than release 1.1's at
the slow corner (2.100 to 2.342 ns in func) and 2 ps later at the fast one
(0.823 to 0.920 ns), as release 1.2's did. No port group's delay moves by
more than 24 ps. The largest change is on `scan_out`, whose top side exceeds
the split by 0.845 ns in func and bist (0.825 ns in release 1.1) with 24 ps
less hold margin (0.188 ns). `bist_fail` leaves the top 0.740 ns of its
share, and the least hold margin outside the engine is 65 ps (`cfg_win`).

Flat timing of that run (slow corner, func) gives `clk` to the 6,315 top
registers 3.419 to 3.594 ns after its pin, each engine's 3,533 registers
within 0.149 ns, the four engines between 3.360 and 3.542 ns, all 20,447
registers of both levels within 0.234 ns and the 16 top SRAMs within
0.109 ns. `reg_clk` reaches its 474 registers 1.163 to 1.213 ns after its
pin, a spread of 0.049 ns, where release 1.1's 469 registers were within
0.019 ns. The ECO of release 1.2 moved them 48 to 87 ps later: ``make
trace-clock-eco`` on release 1.2's top finds that of the tree's 76 nets, 69
keep their pins and wires, one branch gained the ECO's leaf buffer and six
were rerouted with the same pins, and the extracted load of the
second-level net ahead of every `reg_clk` register, whose wires did not
change, rises from 93.6 to 134.2 fF at the slow corner, from new wires of
the clear and start nets that the incremental route moved beside it.
Release 1.3 adds 1 to 2 ps at both ends of that range. The crossings between `reg_clk` and `clk` are
bounded without clock latency, so the shift moves no crossing's budget.

Views
-----

``make handoff`` gathers each level's views in ``build/handoff/LEVEL/``.
Its manifest gives the SHA-256 of every file, the commit of the project
tree and whether that tree held uncommitted changes. The target times the
written constraints again before it gathers them (see below).

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
     - Status
   * - GDS
     - engine, top
     - top merged with the four engines
     - both built; DRC and LVS clean in both levels' sign-off runs
   * - LEF
     - engine, top
     - obstructions where the level has metal, each wide supply shape grown
       by the wide-metal spacing; no obstruction over the keep-out (the
       view sessions stop if one reaches into it)
     - both built
   * - Liberty
     - engine, top
     - one a corner, slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and
       fast (1.32 V, −40 °C), each written in a session of its own from the
       functional SDC without its driving-cell lines. The top's model leaves
       out the delay bounds and hold false paths between its two clock
       domains, so it is stricter than the constraints on those paths
     - both built
   * - netlist
     - engine, top
     - with scan chains stitched, fill cells and antenna diodes included
     - both built
   * - SPEF
     - engine, top
     - the flow's own extraction with the kit's nominal rules, capacitance
       scaled by 1.12 at the slow corner and 0.88 at the fast one
     - both built; read 42 ps less setup slack at the top's slow corner
       than the sign-off extraction in release 1.0 (not measured again)
   * - SDC
     - engine, top
     - one a mode (`func`, `bist`, `shift`), written by the timer after it
       read the mode's constraints on the routed layout with the tree
       built. Clocks, uncertainties, derates, port delays, loads, drivers,
       case analysis and exceptions are given as numbers and names, and no
       file is sourced. Port delays name the register nearest the mean
       clock arrival as their reference pin. Every exception carries the
       reason written above it in the source constraints
     - both written and timed again
   * - scan chains
     - engine, top
     - ``LEVEL_scan_chains.txt``, see "Test access"
     - both written
   * - budgets
     - engine
     - one file a mode, see "Budgets"
     - written

The written SDCs were timed alone, each on its level's final netlist with
the parasitics of the level's sign-off run, and compared with that run's
figures. ``make handoff`` fails if setup or hold differs by more than 10 ps
at the slow or fast corner. The sign-off extraction is used because the
flow's own SPEF does not reproduce the sign-off figures (0.292 against
0.334 ns setup at the top). These are the differences in ps
in the release 1.1 run (``runs/25_shift_reset.rst``; the method is in
``runs/20_handoff.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - engine
     - func
     - 0.0
     - +1.8
     - 0.0
     - 0.0
   * - engine
     - bist
     - 0.0
     - +1.8
     - +3.4
     - −1.6
   * - engine
     - shift
     - +3.7
     - +1.8
     - +3.4
     - −1.6
   * - top
     - func, bist
     - 0.0
     - +7.7
     - 0.0
     - 0.0
   * - top
     - shift
     - 0.0
     - 0.0
     - 0.0
     - 0.0

The written files choose one reference register over all three corners,
where the sign-off run chooses one at each corner alone. Port paths at the
fast corner therefore move by a few ps.

Flat timing
-----------

The flat run links the top's final netlist with each engine's, reads the
sign-off extraction of both levels (each engine's SPEF under its instance)
and times every mode at the slow and fast corners
(``scripts/flat_timing.sh savu_tf savu_engine``). Every session annotates
every driver. In the release run (``runs/release_1.0.rst``) it gives, in ns:

======  ======  =====  =====  =====  ============================================  ========================
Mode    Corner  Setup  TNS    Hold   Worst setup path                              Top's own sign-off
======  ======  =====  =====  =====  ============================================  ========================
func    slow    0.389  0      0.336  u_reset_sorter.stage2 to                      0.486 / 0.365
                                     u_bucket_sorter.base_high_next[4]
func    fast    2.763  0      0.107  same                                          2.827 / 0.107
bist    slow    0.389  0      0.336  same                                          0.486 / 0.365
bist    fast    2.763  0      0.107  same                                          2.827 / 0.107
shift   slow    1.053  0      0.302  rst_n to u_bucket_sorter.base_high_next[8]    1.053 / 0.310
shift   fast    4.748  0      0.036  rst_n to u_engine0/...port_wdata[27]          4.765 / 0.031
======  ======  =====  =====  =====  ============================================  ========================

The worst hold path is `rst_sync_main.stage2` to the image request
synchronizer at slow, `u_reset_repeat_eng2.stage2` to
`u_repeat_eng2.cfg_win_out[11]` at fast in func and bist, and `reg_wdata[19]`
to `u_reg_port.win[19]` in shift. Flat setup lies 97 ps under the top's own
sign-off in func and bist, where the top's run sees each engine as its
timing view. No TNS in any session.

Clock skew and insertion across the hierarchy come from the same sessions
(slow corner, func). `clk` reaches the 6,311 top registers 3.377 to
3.607 ns after its pin and each engine's 3,533 registers within 0.149 ns,
the four engines between 3.375 and 3.571 ns. All 20,443 registers of both
levels lie within 0.232 ns, and the 16 top SRAMs within 0.089 ns. `reg_clk`
reaches its 469 registers within 0.026 ns.

Release 1.1
~~~~~~~~~~~

Release 1.1 differs from release 1.0 at the top (``runs/23_route_gate.rst``
and ``runs/25_shift_reset.rst``). In its clean-checkout run of ``e1d6cb0``
the flat run gives, in ns:

======  ======  =====  ===  =====  ======================================================  =================
Mode    Corner  Setup  TNS  Hold   Worst setup path                                        Top's own sign-off
======  ======  =====  ===  =====  ======================================================  =================
func    slow    0.389  0    0.336  u_engine0/u_cand_store SRAM read to its rdata[10]       0.706 / 0.364
func    fast    2.825  0    0.117  scan_in_eng0[0] to u_engine0/trk_last (SCD)             2.809 / 0.130
bist    slow    0.389  0    0.336  as func                                                 0.706 / 0.364
bist    fast    2.825  0    0.117  as func                                                 2.809 / 0.130
shift   slow    0.324  0    0.336  rst_n to u_engine0/u_cand_store.port_wdata[27] (reset)  0.942 / 0.364
shift   fast    4.328  0    0.117  rst_n to u_engine0/u_cand_store.port_wdata[27] (reset)  4.538 / 0.130
======  ======  =====  ===  =====  ======================================================  =================

In func and bist the worst setup and hold paths lie inside the engines, at
the engine's own sign-off figures (0.389 and 0.117 ns). In shift mode
`rst_n` reaches every register through the reset bypass under the 7.4 ns
bound. The engine's timing view times its `rst_n` pin against the engine's
clock, so a level that reads the view does not see the engine's reset tree
(1.77 ns at slow, and 0.244 ns of recovery) behind the pin. The top
therefore budgets its own part to the engines' pins
(``constraints/savu_tf/shift_engine_reset.sdc``): it reaches `u_engine0`
in 5.06 ns, and flat timing meets the bound by 0.324 ns. A chip that
drives an engine's `rst_n` in shift mode some other way must leave the
engine the same 2.1 ns at the slow corner, which the view does not state.
In release 1.0 the same session met the bound by 1.053 ns without the
budget; the layout of ``runs/23_route_gate.rst`` missed it by 0.820 ns
before the budget (``runs/24_clean_signoff.rst``).

Paths across an engine's edge
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each session also traces the worst path into and out of every engine, for
setup and hold (``build/flat/savu_tf/boundary.tsv``, paths in each
session's ``boundary.rpt``). Worst over the four engines, in ns:

======  ====================================  ======  ====================================  ======  ==========  ===========
Mode    Into an engine, setup at slow         Slack   Out of an engine, setup at slow       Slack   Hold into   Hold out of
======  ====================================  ======  ====================================  ======  ==========  ===========
func    scan_in_eng0[0] to u_engine0 (SCD)    0.833   u_engine1 bucket queue to scan_out    0.829   0.210       0.262
bist    as func                               0.833   as func                               0.829   0.210       0.262
shift   rst_n to u_engine0 (RESET_B)          0.324   u_engine1 bucket queue to scan_out    20.386  0.210       0.262
======  ====================================  ======  ====================================  ======  ==========  ===========

Hold is at the fast corner: into `u_engine1` on `bist_en` and out of it on
`trk_empty`, in every mode. In func and bist the engines' scan
feed-throughs, timed as data, are the tightest crossings.

Clock skew and insertion across the hierarchy come from the same sessions
(slow corner, func). `clk` reaches the 6,311 top registers 3.410 to
3.586 ns after its pin and each engine's 3,533 registers within 0.149 ns,
the four engines between 3.352 and 3.534 ns. All 20,443 registers of both
levels lie within 0.234 ns, and the 16 top SRAMs within 0.110 ns. `reg_clk`
reaches its 469 registers within 0.019 ns.

Budgets
-------

The top's port budgets assume the chip's circuits described in the Savu-TF
plan, section "Timing budgets". The hit link receivers adjoin the west edge
and get 3.3 ns outside. The track link's serializer is adjacent to the east
edge and gets 2.6 ns. Register and test pins get 40% of their clock's period
outside, and every port gets 40% of the `scan_clk` period in shift mode. We
time the inputs as driven by `sg13g2_buf_2` (clock pins by `sg13g2_buf_8`)
and every output with a 20 fF load. Every clock carries 0.22 ns setup and
0.05 ns hold uncertainty and 5% OCV.

Inside the block, every engine port is registered on both sides. The engine
keeps 40% of the `clk` period (2.963 ns) for each port path and the top takes
the other 60% (4.444 ns) for its wiring. The engine's Liberty view holds its
side of these paths.

``make budgets-engine`` measures on the routed top what it gives each
engine port group, at the slow corner for setup and the fast corner for
hold, with the flow's own extraction. The figures below come from
the release 1.1 run of ``runs/25_shift_reset.rst`` (the method is in
``runs/20_handoff.rst``). Each figure is the worst of the four
engines, and ``build/savu_engine/budgets/MODE.txt`` names the engine,
the clock arrival at the engine's `clk` pin, the cells that drive each
input and the largest load on each output. In functional mode `clk`
reaches the engine pins 2.094 to 2.335 ns after the top's pin at the slow
corner and 0.821 to 0.918 ns at the fast one. The engine's own tree adds
1.214 ns (slow) and 0.487 ns (fast) to its mean register.

The table compares the functional mode with the split, counting both sides
from the engine's mean register clock as its constraints do. "Used" is the
delay that the top's wiring and repeaters take outside the engine, against
the 4.444 ns it may take. The engine's margin is its own worst slack on the
group with the 4.444 ns budget. The two margins come from the worst bit of
each side and need not belong to one path. `bist` mode gives the same
figures, except that `bist_en` is timed inside the engine there (0.883 ns
used, engine margin 2.065 ns). `scan_en` and `test_mode` are held by case analysis and have no
budget.

.. list-table::
   :header-rows: 1

   * - Group
     - Dir
     - Used, ns
     - Top margin, ns
     - Engine margin, ns
     - Hold, top / engine, ns
   * - `bkt_data`, `bkt_valid`, `bkt_first`
     - in
     - 1.820
     - 2.624
     - 1.568
     - 0.069 / 0.140
   * - `bkt_credit`
     - out
     - 0.982
     - 3.462
     - 1.813
     - 0.110 / 0.187
   * - `cfg_frac`, `cfg_win`
     - in
     - 1.218
     - 3.226
     - 1.765
     - 0.066 / 0.126
   * - `trk_credit`
     - in
     - 1.111
     - 3.333
     - 1.701
     - 0.093 / 0.158
   * - `trk_data`, `trk_valid`, `trk_last`, `trk_empty`
     - out
     - 1.387
     - 3.057
     - 1.392
     - 0.076 / 0.178
   * - `bist_addr`, `bist_cmd`, `bist_en`
     - in
     - 1.063
     - 3.381
     - 1.367
     - 0.084 / 0.143
   * - `bist_fail`
     - out
     - 3.715
     - 0.729
     - 1.551
     - 0.205 / 0.203
   * - `rst_n`
     - in
     - 1.840
     - 2.604
     - 0.645
     - 0.217 / 0.236
   * - `scan_in`
     - in
     - 4.865
     - −0.421
     - 1.548
     - 0.135 / 0.144
   * - `scan_out`
     - out
     - 5.269
     - −0.825
     - 0.434
     - 0.212 / 0.183

The scan ports run straight from the top's test pins to the engines with no
repeater register, so their top side takes the 2.963 ns test budget outside
the block as well and exceeds the split by 0.421 ns (`scan_in`) and 0.825 ns
(`scan_out`). In shift mode they exceed the engine's 16 ns by 1.9 and 2.3 ns.
The engine's own side covers this (0.434 ns of engine margin on `scan_out`,
21.5 ns in shift mode), but an engine change that spends its scan margin
would not be caught by the engine's constraints. `bist_fail` leaves the top
0.729 ns of its share, and the least hold margin outside the engine is 66 ps
(`cfg_frac`, `cfg_win`). In shift mode `rst_n` is bounded, not timed against
`scan_clk`, so the budget files give it no figure; its budget is the
top's 5.08 ns to the engines' pins (see "Release 1.1" under "Flat
timing"), which leaves the engine 2.1 ns at the slow corner.

Clocks
------

The block has three clock pins on its south edge. `clk` (7.407 ns) and
`reg_clk` (50 ns) run in functional and BIST modes and are asynchronous to
each other. `scan_clk` (40 ns) runs only in shift mode, where it replaces
both through the clock muxes inside the block.

The top's clock tree drives the engines' `clk` pins. The engine's timing
view gives the insertion delay inside the engine, and the top's tree gives
each engine clock pin the correspondingly earlier arrival, so that the
registers of both levels see one clock. The chip sees only the top's clock
pins. In the flat timing run of release 1.1 (slow corner, extracted wires),
`clk` reaches the top's registers 3.410 to 3.586 ns after its pin and the
engines' registers 3.352 to 3.534 ns after it, a spread of 0.234 ns over all
20,443 registers; `reg_clk` reaches its 469 registers 1.112 to 1.132 ns
after its pin.

Test access
-----------

The chip's test controller drives these pins and register fields. Their
functions are specified in the Savu-TF interface, sections "Top ports",
"Register map" and "Test and BIST modes".

.. list-table::
   :header-rows: 1

   * - Pin or field
     - Dir
     - Use by the test controller
   * - `test_mode`
     - in
     - 1 in shift mode, 0 otherwise
   * - `scan_en`
     - in
     - 1 while the chains shift, 0 in functional and BIST modes
   * - `scan_clk`
     - in
     - shift clock, 40 ns
   * - `bist_mode`
     - in
     - 1 in BIST mode, 0 otherwise
   * - `bist_done`
     - out
     - high from the end of a run until `rst_n`
   * - `bist_fail`
     - out
     - valid while `bist_done` is high, 1 when any macro failed
   * - `scan_in_top[8:0]`, `scan_out_top[8:0]`
     - in, out
     - the nine chains of the top logic, 0 to 7 on `clk`, 8 on `reg_clk`
   * - `scan_in_eng<k>[7:0]`, `scan_out_eng<k>[7:0]`
     - in, out
     - the eight chains of engine k (k = 0 to 3)
   * - `CTRL.BIST_RUN`
     - register
     - a change from 0 to 1 starts a run while `bist_mode` is high
   * - `BIST_RESULT`
     - register
     - fail flag of each of the 16 macros

Each level's scan chains are described in ``LEVEL_scan_chains.txt`` among
its hand-off views, traced from the final database. Every chain has a header
line (``chain N scan_in PIN scan_out PIN clock CLOCK length N``), followed by
its flops in shift order from the scan input, one per line. The top's file
holds all 41 chains, the engines' flops named under their instance
(``u_engine0/...``). The scan shift check follows this file flop by flop
through the netlist, then flushes a pattern through every chain. The clock
named is the functional domain; in shift mode every flop runs on `scan_clk`
at the top and on `clk` inside an engine.

Every chain holds at most 800 flops and stays in one clock domain. Each
engine has 8 chains of 441 or 442 flops, and the top's main domain 8 chains of
788 or 789 flops with the ninth (469 flops) on `reg_clk`, as stitched in the
last builds. Shift is the only scan mode that is
timed.

Mode sequences
--------------

`test_mode` and `bist_mode` change only while both `rst_n` and `reg_rst_n`
are low, and they are never high together. A reset is held for at least
8 `reg_clk` cycles (400 ns) with both `clk` and `reg_clk` running.

A BIST run goes as follows:

#. Assert both resets, set `bist_mode` to 1, and release the resets after at
   least 8 `reg_clk` cycles.
#. Write `CTRL` with `BIST_RUN` set.
#. Wait for `bist_done`. The run takes 5,144 `clk` cycles from the write's
   `reg_ack`, against a limit of 8,000, measured on the routed netlists of
   the whole block (``runs/22_bist_netlist.rst``).
#. Read `bist_fail`, and `BIST_RESULT` for the failing macro.
#. Assert both resets, set `bist_mode` to 0, and release them. BIST destroys
   the memory contents, so this reset is needed before functional use.

A scan shift goes as follows:

#. Assert both resets and set `test_mode` to 1.
#. Release both resets with `scan_clk` running, since every flop then runs
   on it.
#. Shift on `scan_clk` with `scan_en` high.
#. Assert both resets, set `test_mode` to 0, and release them after at least
   8 `reg_clk` cycles with `clk` and `reg_clk` running.

Power
-----

The block has one supply pair, VDD and VSS. The macros' array supply is tied
to VDD inside the block. The chip connects to the top's TopMetal2 straps at
their ends on the west and east edges. Straps in the upper third of the die
end at the keep-out and can be fed only from the west edge.

The block's static drop limit of 3% counts from those strap ends. It is split
into at most 2.0% in the top and at most 1.0% inside each engine. Both are
checked in functional mode and in BIST mode, where all 16 macros run at once
and draw more current than in functional use. The chip's feed should be sized
for BIST mode. Inside an engine the sign-off run measured 0.064% on VDD and
0.070% on VSS in functional mode, and 0.061% and 0.066% in BIST mode. In the top the
sign-off run measured 0.314% on VDD and 0.337% on VSS in functional mode,
and its BIST variant 0.322% and 0.348%.

Keep-out
--------

The keep-out takes one fifth of the width and one third of the height at the
northeast corner, 716.56 x 795.43 µm. It is empty on
every layer, for the chip's process and temperature monitor. The monitor's
wiring reaches it from the north and east edges, because the block's own
wiring and supply straps stop at the keep-out. The track link pins lie on the
east edge below it.
