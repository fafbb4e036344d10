Savu-TF integration notes
=========================

Savu-TF is placed in the chip as one hard block, the top `savu_tf`, with its
four engine partitions `savu_engine` already inside. The outline is a 3:2
rectangle of 3,580.64 x 2,386.28 µm (die area 3,580.72 x 2,387.62 µm from
the origin) with a keep-out of 716.56 x 795.43 µm at the northeast corner
for the chip's process and temperature monitor. The ports and registers are
specified in the Savu-TF interface, and the floorplan and budgets are
derived in the Savu-TF plan.

Figures below come from the runs described in ``runs/16_top_signoff.rst``
(engine) and ``runs/17_top_52.rst`` (top).

Views
-----

``make handoff`` gathers each level's views in ``build/handoff/LEVEL/``
with a SHA-256 manifest.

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
     - the kit's nominal extraction rules, capacitance scaled by 1.12 at the
       slow corner and 0.88 at the fast one
     - both built
   * - SDC
     - engine, top
     - one a mode: `func`, `bist`, `shift`; they source
       ``constraints/margins.tcl`` and the sign-off command's SDC helper
     - both written

Flat timing across both levels with extracted parasitics passes in every
mode at the slow and fast corners: setup +0.283 ns, hold +0.062 ns at worst
(``scripts/flat_timing.sh savu_tf savu_engine``), 51 ps and 26 ps under the
top's own sign-off figures.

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
pins. In the flat timing run of ``runs/17_top_52.rst`` (slow corner,
extracted wires), `clk` reaches the top's registers 2.813 to 3.165 ns after
its pin and the engines' registers 2.628 to 2.873 ns after it, a spread of
0.537 ns over all 20,443 registers; `reg_clk` reaches its 469 registers
1.111 to 1.158 ns after its pin.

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
#. Wait for `bist_done`. The run takes about 5,250 `clk` cycles from the
   write's `reg_ack` (estimate), against a limit of 8,000.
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
sign-off run measured 0.319% on VDD and 0.350% on VSS in functional mode,
and its BIST variant 0.331% on both.

Keep-out
--------

The keep-out takes one fifth of the width and one third of the height at the
northeast corner, 716.56 x 795.43 µm. It is empty on
every layer, for the chip's process and temperature monitor. The monitor's
wiring reaches it from the north and east edges, because the block's own
wiring and supply straps stop at the keep-out. The track link pins lie on the
east edge below it.
