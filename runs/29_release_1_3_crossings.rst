29: release 1.3, crossing repairs as an ECO, signed off in one clean-checkout make signoff
==========================================================================================

Stage reached: four faults of the crossings between the register domain and
the main domain, present in the RTL of releases 1.1 and 1.2, were shown by
new bench tests and an assertion, repaired in `cfg_sync` and the top's reset
logic, and laid out as an ECO on release 1.2's routed top. One ``make
signoff`` on a clean clone of ``2d3bcd7`` with an empty build folder rebuilt
the engine and release 1.1's top from RTL, applied both ECOs, and gave
SIGNOFF PASS for the engine and for release 1.3's configuration, plain and
under the release bars, with every own check on release 1.3's layout and the
hand-off.

The faults
----------

All four sit in `cfg_sync`, and each breaks a rule of the Savu-TF interface
as it stood.

- A register reset alone cleared the image's request toggle and loaded the
  held image with the reset image on one edge. After an odd number of
  transfers the cleared toggle was itself a new transfer, and the main side,
  which `reg_rst_n` does not reset, captured the reset image while
  `reg_rst_n` was still low. The held image and the toggle now keep their
  values through a register reset and take the main reset as the register
  domain sees it (`rst_n` after the main synchronizer and two `reg_clk`
  flops, `u_srst_main_reg`), which also gives them their power-up value.
  `image_start` waits for both register-side resets, and `image_fresh` still
  sends the reset image after the release.
- After `rst_n` the main side took only the clear request's level that it
  found as served. The register side was not told of the main reset, so a
  request queued behind one being sent, or written during `rst_n` while the
  snapshot still showed the earlier acknowledge, was sent after the release
  and cleared the counters a second time. The main reset in the register
  domain now holds the pending flag low, so every request pending while
  `rst_n` is low is served by the reset.
- In test mode the register port's synchronous reset is the pin, so the port
  acknowledges at the first edge after `reg_rst_n` rises, the edge at which
  the first snapshot after the reset is captured, and `reg_rst_n` had cleared
  `status_reg`: the read returned 0. The captured word and its acknowledge now
  keep running through a register reset (so the main side also never sees the
  acknowledge move back) and take the main reset as the register domain sees
  it. The register port is unchanged, and the interface gives the edge of the
  first acknowledge in both modes.
- `u_status_acknowledge_sync` took `rst_n` through `rst_sync`, which falls
  with the pin, while the snapshot's load enable and toggle take the
  synchronously asserted reset two edges later. The synchronizer's output fell
  at once, the handshake looked idle, and the snapshot reloaded under an open
  transfer. It now takes `srst_n`. The same pattern held for the image's
  synchronizers: `u_image_request_sync` (now `srst_n`), and
  `u_image_acknowledge_sync` and `u_image_ask_sync`, which took `reg_rst_n`
  (now the main reset in the register domain, like the toggle that they are
  compared with). The status request's and the clear request's synchronizers
  have no reset and feed logic whose reset changes only on their own clock.

The other toggles that one domain's reset changes were read for the first
fault's cause: `status_request` and `image_acknowledge` fall with the main
reset, but the main side stays in reset meanwhile and the register side then
captures a snapshot that no load changes, or starts a transfer that the main
side takes as seen; the clear's request falls with a register reset, and a
falling request clears nothing.

Bench
-----

The crossing tests run in the bench's ``+test=resets`` run (the bench may
have at most twelve runs). ``make sync-bench-case`` runs it on release 1.2's
RTL with only the new assertion added, and must see a failure in each group.
From its run in the clean-clone CI of ``2d3bcd7`` and from the sign-off run:

============================================  ====================  ===========
Case                                          Release 1.2's RTL     Release 1.3
============================================  ====================  ===========
image over `reg_rst_n`, odd transfers         32 of 32 buckets      0 of 32
image over `reg_rst_n`, even transfers        0 of 16               0 of 16
two requests meeting `rst_n`, functional      27 of 35              0 of 35
one request during `rst_n`, functional        0 of 10               0 of 10
status read over `reg_rst_n`, functional      0 of 12               0 of 12
status read over `reg_rst_n`, test mode       36 of 36              0 of 36
two requests meeting `rst_n`, test mode       35 of 35              0 of 35
one request during `rst_n`, test mode         9 of 10               0 of 10
`rst_n` at 400 times across the handshake     assertion fails       passes
============================================  ====================  ===========

On release 1.2's RTL the assertion failed 196 times in the run. The access
in the first cycle after `reg_rst_n` rises is acknowledged at the fifth
`reg_clk` edge in functional mode and the first `scan_clk` edge in test mode,
on both RTLs. `CLEAR_BUSY` fell at most 8.98 cycles after `rst_n` was
released (limit 32). Lines of the case:

.. code-block:: text

   BENCH FAIL at 8441616: image over reg_rst_n 0, odd transfers, while reg_rst_n is low: bucket 1000 used FRAC 0xcd9a6633 WIN 0x080404, expected FRAC 0xe0c0684c WIN 0x060505
   BENCH FAIL at 112313300: functional, second request 0 cycles after the first, rst_n 0 after it: DROP0 to DROP5 read 15 15 15 15 15 15, expected 60
   BENCH FAIL at 1161841088: test mode, DROP0 read held over reg_rst_n of 2 cycles: read 0x00000000, expected 0x00000028
   status snapshot loaded while the register side had not captured the last transfer
   sync bench case: fails as expected

The single request written during `rst_n` never failed on release 1.2's RTL
in functional mode, only in test mode. A trace of one functional case showed
`clear_seen` falling during the reset, so the request went out while the
main side was still in reset and the release took it as served. The probe script read only the log and missed a
failed assertion, which the simulator reports in its exit status; it now
fails on that too. A first version of the bench bound a checker into
`cfg_sync`, which sign-off's design check refuses as the bench reaching
inside the design, so the assertion stays in the RTL alone.

Commands
--------

.. code-block:: sh

   git clone <repository> savu && cd savu        # at 2d3bcd7
   mkdir build                                    # empty, under /var/cache
   make signoff                                   # scripts/signoff_all.sh

The run took 119 minutes of wall time on 15 cores (13:17 to 15:16). A
clean-clone CI run of the same commit (``.ci/run``) shared the cores for its
first 9.8 minutes and passed. On a clean clone of ``8b126f8``, which adds
only this record and documents, ``.ci/run`` passed in 7.3 minutes on a
quiet machine.

Steps
-----

From ``build/signoff/steps.tsv`` (seconds):

======================  ======  =======  ======================  ======  =======
Step                    Status  Seconds  Step                    Status  Seconds
======================  ======  =======  ======================  ======  =======
build-engine            pass    63       picture-sync            pass    3
route-gate-engine       pass    0        floorplan-sync          pass    609
floorplan-engine        pass    35       signoff-sync            pass    1804
signoff-engine          pass    978      signoff-sync-bist       pass    267
signoff-engine-bist     pass    222      scan-sync               pass    116
scan-engine             pass    31       flat-timing-sync        pass    221
build-top               pass    278      flat-boundary-case      pass    127
route-gate-top          pass    0        four-state-sync         pass    0
floorplan-top           pass    285      probe-netlist-sync      pass    107
build-eco               pass    51       release-engine          pass    710
route-gate-eco          pass    2        release-sync            pass    990
eco-stage-case          pass    16       handoff                 pass    109
build-sync              pass    70       antenna-engine          pass    497
route-gate-sync         pass    1        antenna-sync            pass    1760
sync-stage-case         pass    13
======================  ======  =======  ======================  ======  =======

The two antenna decks ran on one core each beside the sign-off runs; the
table gives each deck's own time.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS savu_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS savu_tf_sync: 30 passed; not applicable: lock, rebuilt, faults, record
   SIGNOFF PASS savu_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults      (--release)
   SIGNOFF PASS savu_tf_sync: 31 passed; not applicable: lock, rebuilt, faults                     (--release)

The lock check is not applicable in a clone outside the project's folder.
``signoff run --only lock`` in the project's folder passed for all four
configurations on this machine.

The ECO
-------

The stage (``flow/savu_tf_sync/eco_sync.tcl``) finds the reset trees by
query: the register reset's from `u_cfg_sync.status_acknowledge`'s pin up to
its test-mode mux, whose select and inputs give the new mux its own, and the
synchronous register reset's from `image_request`. Where every load of a
buffer goes, the buffer moves with its subtree, so the tree's buffers keep
serving the same flops; the other loads move one pin at a time.

.. code-block:: text

   eco_sync: 313 reset pins moved from _08662_ to eco_sync_main_reset_net
   eco_sync: 58 reset pins moved from _02427_ to eco_sync_main_reset_net
   eco_sync: 4 reset pins moved from _01365_ to _19182_
   eco: 11_eco_sync adds 17 cells, moves or changes 0 start cells and removes 0
   eco: 11_eco_sync_shift adds 0 cells, moves or changes 0 start cells and removes 0

The 17 cells are the two flops of `u_srst_main_reg`, their tie cell, the
test-mode mux, the gate of `image_start`, the gate of the clear's pending
flag and eleven buffers that the repair put on the new reset net. The stage
routes 31 and 13 changed nets in its two incremental routes and none in the
shift session, with no gcell edge short of tracks (route gate) and no router
marker. It took 29.2 s from its first stamp to the fill's run record
(14.6 s logic, 13.2 s shift, 1.3 s fill), against 237.6 s for release 1.1's
layout stages from floorplan to fill in the same run. Sign-off's `frozen`
check counts 17 cells added, 0 removed, resized or moved, and 61 nets whose
wires differ from release 1.2's routed top. The working build of the same
commit gave the same final DEF (equal SHA-256). A first build wired the new
mux with its inputs swapped: the register reset's mux has the pin on A0, so
its select is test_mode's complement. The equivalence check failed on the
371 moved resets and the two gated flops, and the stage now takes the
polarity from that mux.

.. image:: images/savu_tf_sync_eco_area_29.png
   :width: 300

The cells around the change, with the ECO's 17 cells in red.

Sign-off figures against release 1.2's run (ns):

=====  ===========  ================  ================
Mode   Check        Release 1.2       Release 1.3
=====  ===========  ================  ================
func   setup, slow  +0.49585          +0.49629
func   hold, fast   +0.1299           +0.1299
shift  setup, slow  +1.503            +1.5029
shift  hold, fast   +0.11095          +0.12992
=====  ===========  ================  ================

.. code-block:: text

   setup/func/slow_1p08V_125C 0.49629 ns (at least 0), u_bucket_sorter.link[5].drop_event$_DFF_PP0_/Q to u_bucket_sorter.link[5].drops[14]$_DFFE_PP0P_/D
   hold/shift/slow_1p08V_125C 0.2943 ns (at least 0), u_cfg_sync.clear_request$_DFF_PP0_/Q to u_cfg_sync.u_clear_request_sync.stage1$_DFF_P_/D
   hold/shift/fast_1p32V_m40C 0.12992 ns (at least 0), u_bin1.u_collar.op_port_b$_DFF_PP0_/Q to u_bin1.u_sram.u_macro/A_BIST_WEN
   port_skew/func/slow_1p08V_125C/reg_clk 0.029821 ns (at most 1.5)
   frozen: placement 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   goals: cells_moved 0 (at most 0), cells_removed 0 (at most 0), die_area_um2 8.5444e+06 (at most 8.545e+06)
   drop/VDD 0.31392 % (at most 2), drop/VSS 0.33642 % (at most 2); BIST 0.31758 % and 0.34383 %
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1794 s
   PASS  mutants      2 of 2 items passed, 1312 s

The tightest shift hold path of release 1.2, from `reg_write` into the
clear's pending flag (+0.111 ns), gained the new gate and left the list. The
new crossing, from `u_rst_sync_main.stage2` into `u_srst_main_reg`, is listed
as a synchronizer in the configuration. The draws caught 26 of 30 over all
modules and 19 of 20 in control logic, with the survivors of release 1.2's
draw. Utilization as placed is 52.3% (release 1.1's placed cells and the 502
cells of both ECOs), 54.2% routed. Scan shift delivered the pattern through
all 41 chains, the `reg_clk` chain holding 474 flops.

Flat timing across the hierarchy (ns):

======  ======  =====  =====
Mode    Corner  Setup  Hold
======  ======  =====  =====
func    slow    0.389  0.336
func    fast    2.811  0.117
shift   slow    0.324  0.294
shift   fast    4.328  0.117
======  ======  =====  =====

bist equals func. `reg_clk` reaches its 474 registers 1.163 to 1.213 ns after
its pin, 1 to 2 ps later than on release 1.2's top at both ends.

Hand-off
--------

``make handoff`` gathered the engine's views and release 1.3's top in
``build/handoff/savu_tf_sync`` (17 files). Its manifest names ``2d3bcd7``
as dirty, because the sign-off run's ``--record`` wrote release 1.3's rows
into the clone's ``runs/signoff.csv``, which this record's commit carries.
The written SDCs read back within 1.8 ps of the sign-off figures (fast
corner setup, func and bist; every other figure to the digit). The engine
budgets measured on release 1.3's top equal release 1.2's in
``runs/28_release_1_2_clean_signoff.rst``: the engines' `clk` pins at 2.100 to
2.342 ns (slow, func), no port group more than 24 ps from release 1.1's, and
`scan_out` 0.845 ns over its split with 0.188 ns of hold margin. The
stricter antenna deck found no marker in the engine's GDS (497 s) or
release 1.3's (1,760 s).

Not run, or not checked
-----------------------

- Release 1.1's and release 1.2's own sign-off runs and checks, which ``make
  signoff`` now leaves to ``scripts/signoff_all.sh --earlier``. Their
  layouts were rebuilt, route-gated and stage-cased in this run, and the
  start database of release 1.3's `frozen` check is release 1.2's.
- The interface's test-mode bound of 40 cycles for `CLEAR_BUSY`: the bench
  still holds test mode to 32, and no test makes the back-to-back request
  that takes 38.
- The bound of 8 `reg_clk` cycles from a register reset's release to the
  reset image in the main domain is derived, not measured by a bench check.
- The assertion that fails on release 1.2's RTL runs in the simulator of the
  probe script; whether sign-off's own bench simulation stops on it was not
  seen, since it never fires on release 1.3.
