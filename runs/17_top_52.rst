Top at 52% and its whole sign-off run
=====================================

Stage reached: the top sized for 52% utilization, routed to GDS, and its
whole sign-off run ``signoff run signoff/savu_tf.toml -j 8 --record``:
SIGNOFF PASS, 30 checks passed. The engine's layout is the one of
``runs/16_top_signoff.rst``.

Changes
-------

- Bench: the configuration test ends with `reg_clk` locked to `clk`, which
  catches the status handshake mutant that the earlier runs left alive
  (``runs/08_mutants.rst``). The top's draw is now 26 of 30 and 19 of 20.
- Outline: the floorplan solves the placeable area for the die width by
  bisection, with the growth measured at placement (0.112), where the
  earlier growth steps overshot the needed area by 7% and gave 47.0%. The
  die went from 3,646.88 x 2,431.64 um to 3,580.64 x 2,386.28 um. The
  arithmetic stands in the plan, section "Derived outline".
- ECO: the top's ECO repeats its repair, routing and antenna steps on a
  fresh extraction while either corner misses setup or hold, at most three
  rounds.
- Supply feed points: ``make sources-top`` writes the TopMetal2 strap ends
  on the west and east die edges from the routed DEF into the included file
  ``signoff/savu_tf.sources.toml`` (65 VDD and 65 VSS points), since the die
  moved them.

Stages
------

Slow-corner setup and fast-corner hold in ns, from the flow's reports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold
   * - placement
     - +0.422
     - 0
     - (before the tree)
   * - clock tree, functional constraints
     - +0.618
     - 0
     - +0.100
   * - global route
     - +0.361
     - 0
     - +0.086
   * - antenna repair
     - +0.194
     - 0
     - +0.083
   * - detailed route
     - -2.353
     - -45.694
     - -0.035
   * - ECO round 1
     - -0.333
     - -1.559
     - +0.137
   * - ECO round 2
     - +0.292
     - 0
     - +0.137

The worst path after detailed routing ran through the BIST collar of
`u_bin0` at the spine's west end, on two wires of 0.25 and 0.40 pF; round 1
mended it. Round 1 left one start point, `u_bucket_sorter.earliest_01[0]`,
whose repair buffer (`sg13g2_buf_1`) drove 0.33 pF after routing; round 2
mended that.

Global route ends with 5,038 tracks over the reserved capacity on 3,798
gcell edges and 4 edges short of the real tracks (the earlier outline: 3,279
on 2,243 and none short). The tightest area, (187, 1297) to (216, 1326) um, lies
over the pin edge of `u_bin0`'s SRAM (placed at 24.96, 1194.48 and flipped,
pins up at 1331.45) at the west end of the north channel, where hit links 0
to 2 enter; it is at 137% of what detailed routing can fill. The earlier
outline had its tightest area over the same pins, at 133%. Three other ways of sharing the spine's
spare width were judged at global route and dropped: a wider gap before the
track FIFO (0.50, 0.30 and 0.15 for the last three gaps) left 20 edges short
and -5.928 ns, and a wider first gap (0.08, 0.03, 0.49, 0.20, 0.20) left 704
edges short. A wider first gap taken from the east end alone (0.06, 0.03,
0.55, 0.20, 0.16), aimed at the tightest area, left 5 edges short with the
tightest area at 152% in the middle gap and +0.072 ns.

Detailed routing of the chosen spine converges to one router marker, Metal4
spacing at the mirrored engine `u_engine2`'s `rst_n` pin, the same kind as
in the earlier runs. The sign-off deck and its routing check find nothing
there.

Utilization
-----------

.. code-block:: text

   check_floorplan: PASS utilization: 51.9% (cells 676439 um2, macros 770133 um2, placeable 2785149 um2; target 52%, 5 below to 2 above)

The routed design, read by the same script from the final DEF, is at 53.9%
(730,889 um2 of cells). Every other item of the floorplan check passes:
keep-out on every layer and free of cells and supply shapes, macro
orientation, pin sides, routing layers and the nine top chains of at most
789 flops.

Sign-off
--------

Excerpt of the whole run's log:

.. code-block:: text

   PASS  slack        69 of 69 items passed, 164 s
   PASS  ir           2 of 2 items passed, 402 s
   PASS  gatesim      24 of 24 items passed, 422 s
   PASS  lvs          11 of 11 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 918 s
   PASS  drc          3 of 3 items passed, 1436 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS savu_tf: 30 passed; not applicable: frozen, rebuilt, faults, record

Items of its report (check: status, item, text):

.. code-block:: text

   slack: pass setup/func/slow_1p08V_125C 0.33418 ns (at least 0), u_track_merger.order_read[0]$_DFFE_PP0P_/Q to u_track_merger.rec_data[19]$_DFFE_PP0P_/D
   slack: pass hold/shift/fast_1p32V_m40C 0.088246 ns (at least 0), u_cfg_sync.image_ask$_DFF_PP0_/Q to u_cfg_sync.u_image_ask_sync.stage1$_DFF_PP0_/D
   ir: pass drop/VDD 0.31892 % (at most 2), 3.83 mV at u_bucket_sorter.link[2].slot_count[52]$_DFFE_PP0P_ (1849.49, 1089.13)
   ir: pass drop/VSS 0.34975 % (at most 2), 4.2 mV at clkbuf_3_0__f__00883_ (1416.24, 1357.41)
   mutants: pass all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants: pass control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   clocks: pass port_skew/func/slow_1p08V_125C/clk 0.10286 ns (at most 0.5), u_cfg_sync.status_snapshot[250]$_DFFE_PP_/CLK at 2.849, mean 2.952; 0 of 511 port registers over

The figures went into ``runs/signoff.csv`` (die 8.5444e6 um2, cells
7.3089e5 um2, 146.59 mW).

The BIST-power variant (``signoff run signoff/savu_tf_bist.toml --only
power,ir``) reads 147.98 mW, and a drop of 0.33142% on VDD and 0.33092% on
VSS, against 2%.

Own checks on this layout
-------------------------

- Scan shift (``scripts/scan_shift.py savu_tf``): all 41 chains deliver the
  pattern, the top's nine and the engines' 32.
- Stricter antenna deck (``scripts/strict_antenna.sh savu_tf``): 0 markers
  in 1,261 s.
- Flat timing across the hierarchy (``scripts/flat_timing.sh savu_tf
  savu_engine``, after the engine's whole run had rewritten its
  parasitics; an earlier call during that run stopped on the missing engine
  SPEF files, as it should):

.. code-block:: text

   level    mode   corner           setup_wns  setup_tns  hold_wns  hold_tns  unannotated  partial  signoff_setup  signoff_hold  session
   savu_tf  func   slow_1p08V_125C  0.283      0.000      0.258     0.000     0            0        0.334          0.330         pass
   savu_tf  func   fast_1p32V_m40C  2.535      0.000      0.091     0.000     0            0        2.639          0.094         pass
   savu_tf  bist   slow_1p08V_125C  0.283      0.000      0.258     0.000     0            0        0.334          0.330         pass
   savu_tf  bist   fast_1p32V_m40C  2.535      0.000      0.091     0.000     0            0        2.639          0.094         pass
   savu_tf  shift  slow_1p08V_125C  1.002      0.000      0.249     0.000     0            0        1.002          0.285         pass
   savu_tf  shift  fast_1p32V_m40C  4.746      0.000      0.062     0.000     0            0        4.755          0.088         pass

The same session's clock report (slow corner) gives these insertion
delays from the clock pins:

.. code-block:: text

   clock      part                     kind       count      min      max     mean   spread
   clk        flat                     registers  20443    2.628    3.165    2.804    0.537
   clk        savu_tf                  registers   6311    2.813    3.165    2.952    0.352
   clk        savu_tf                  SRAMs         16    2.862    3.148    2.989    0.286
   clk        u_engine0                registers   3533    2.713    2.862    2.777    0.149
   clk        u_engine3                registers   3533    2.628    2.776    2.692    0.149
   reg_clk    flat                     registers    469    1.111    1.158    1.141    0.046

Flat timing reads setup 51 ps and hold 26 ps under the top's own sign-off
run, where the engines are their timing views; both stay positive.

The engine's whole run, repeated at this commit because its bench is the
block's bench, gives SIGNOFF PASS with 28 checks and the same figures in
``runs/signoff.csv`` as before (setup +0.389, hold +0.070 ns, 27 of 30 and
20 of 20 mutants); its BIST variant reads 0.061% on VDD and 0.066% on VSS.

.. image:: images/savu_tf_route_52.png
   :width: 700

Release runs
------------

Both levels were then run with the release bars, each into a folder of its
own (``signoff run signoff/LEVEL.toml -j 8 --release --out
build/signoff/LEVEL.release``), on the same commit's build:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS savu_tf: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS savu_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

A clean clone of ``490f041`` passed CI (``.ci/run``, which calls
``make ci``) in 960 s.
