Clean-checkout sign-off of the closed route gate
================================================

One ``make signoff`` on a clean clone of ``b018b49`` with an empty build
folder, the layout of ``runs/23_route_gate.rst``. Both levels gave SIGNOFF
PASS with the outline goals, the top's first global route had no gcell
edge short of tracks, and the router ended with no marker at either level.
Flat timing across the hierarchy then found a miss that neither level's
own sign-off sees: in shift mode at the slow corner, the reset bound into
`u_engine0`'s registers misses by 0.820 ns. The flat step of that run still
passed, because its sessions failed only on errors; since ``9df4761`` a
flat miss fails the session, and this one fails. It stands in
``signoff/pending`` as ``flat_shift_reset``. Release 1.0 (``v1.0``) stays
the last release.

Commands
--------

.. code-block:: sh

   git clone <repository> savu && cd savu
   ln -s /var/cache/savu/release-build build      # empty folder
   make signoff                                   # scripts/signoff_all.sh, which ends with make handoff

The whole run took 158 minutes of wall time on 15 cores, longer than release
1.0's 80 minutes because a clean-clone CI run and layout trials shared the
cores for part of it. The sign-off runs wrote their figures to
``runs/signoff.csv`` (``--record``), committed from that clone, so the
manifests mark the tree as dirty.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS savu_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS savu_tf: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS savu_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
   SIGNOFF PASS savu_tf: 31 passed; not applicable: frozen, rebuilt, faults                  (--release)

Lines of the two whole runs' reports:

.. code-block:: text

   savu_engine slack: pass setup/func/slow_1p08V_125C 0.38941 ns, u_cand_store.u_sram.u_macro/A_DOUT[10] to u_cand_store.u_sram.rdata[10]$_DFF_P_/D
   savu_engine slack: pass hold/bist/fast_1p32V_m40C 0.070487 ns, bist_en to bist_en_port$_DFF_PN0_/D
   savu_engine ir: pass drop/VDD 0.064 %, drop/VSS 0.069917 % (at most 1)
   savu_engine mutants: pass all 27 of 30, control 20 of 20
   savu_tf slack: pass setup/func/slow_1p08V_125C 0.69816 ns, u_bin5.u_sram.u_macro/A_DOUT[13] to u_bin5.u_sram.a_rdata[13]$_DFF_P_/D
   savu_tf slack: pass recovery/shift/slow_1p08V_125C 0.31239 ns, rst_n to u_bin2.write_data_q[27]$_DFF_PP0_/RESET_B
   savu_tf slack: pass setup/shift/slow_1p08V_125C 0.35834 ns, rst_n to u_engine0/rst_n
   savu_tf slack: pass hold/shift/fast_1p32V_m40C 0.12992 ns, u_bin1.u_collar.op_port_b$_DFF_PP0_/Q to u_bin1.u_sram.u_macro/A_BIST_WEN
   savu_tf ir: pass drop/VDD 0.314 %, drop/VSS 0.3365 % (at most 2)
   savu_tf mutants: pass all 26 of 30, control 19 of 20
   savu_tf clocks: pass port_skew/func/slow_1p08V_125C/clk 0.092041 ns (at most 0.5)
   savu_tf goals: pass 5 of 5, die area 8.5444e+06 um2 (at most 8,545,000)

The BIST-power variants read 0.061% and 0.066% (engine) and 0.322% and
0.348% (top) on VDD and VSS, and the top 150.4 mW against 148.7 mW in
functional mode.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time, s
   * - build-engine
     - pass
     - 100
   * - route-gate-engine
     - pass
     - 0
   * - floorplan-engine
     - pass
     - 60
   * - signoff-engine
     - pass
     - 1,471
   * - signoff-engine-bist
     - pass
     - 432
   * - scan-engine
     - pass
     - 69
   * - build-top
     - pass
     - 614
   * - route-gate-top
     - pass
     - 0
   * - floorplan-top
     - pass
     - 475
   * - signoff-top
     - pass
     - 2,732
   * - signoff-top-bist
     - pass
     - 372
   * - scan-top
     - pass
     - 236
   * - flat-timing
     - pass
     - 321
   * - flat-boundary-case
     - pass
     - 188
   * - four-state
     - pass
     - 1
   * - probe-netlist
     - pass
     - 85
   * - release-engine
     - pass
     - 943
   * - release-top
     - pass
     - 1,270
   * - handoff
     - pass
     - 115
   * - antenna-engine
     - pass
     - 6,263
   * - antenna-top
     - pass
     - 6,263

The antenna decks ran on one core beside the other steps (0 markers in
each GDS); their time counts from their start. The flat timing step passed
under the rule of ``b018b49``; ``9df4761`` fails it.

Layout
------

The top's stages in this run repeat those of ``runs/23_route_gate.rst``
exactly (four threads): first global route 0 edges short, global route
after two repair rounds +0.675 ns, antenna repair +0.678, detailed route
+0.696 with 0 markers, ECO +0.695 / hold +0.136, shift-mode hold repair
with 582 buffers and 0 markers. Sign-off reads setup +0.698 ns in func and
+0.312 ns over all modes (the reset bypass in shift), hold +0.130 ns.
Utilization is 52.2% at the top's placement and 53.9% routed (731,820 um2
of cells); the engine is unchanged (51.5% routed).

Flat timing across the hierarchy
--------------------------------

``scripts/flat_timing.sh savu_tf savu_engine`` on both levels' sign-off
netlists and parasitics, in ns:

======  ======  ======  ========  =====  ======================================================  =========================
Mode    Corner  Setup   TNS       Hold   Worst setup path                                        Top's own sign-off
======  ======  ======  ========  =====  ======================================================  =========================
func    slow    0.389   0         0.336  u_engine0/u_cand_store SRAM read to its rdata[10]       0.698 / 0.364
func    fast    2.827   0         0.117  scan_in_eng0[0] to u_engine0/trk_last (SCD)             2.810 / 0.130
bist    slow    0.389   0         0.336  as func                                                 0.698 / 0.364
bist    fast    2.827   0         0.117  as func                                                 2.810 / 0.130
shift   slow    -0.820  -587.469  0.336  rst_n to u_engine0/u_cand_store.port_wdata[27] (reset)  0.312 / 0.364
shift   fast    4.053   0         0.117  rst_n to u_engine0/u_cand_store.port_wdata[27] (reset)  4.468 / 0.130
======  ======  ======  ========  =====  ======================================================  =========================

In func and bist the flat worst setup path is the engines' own SRAM read,
at the engine's sign-off figure (0.389 ns), and the worst hold lies inside
the engines too (0.117 ns at fast, the engine's own 0.117 in func). All
20,443 registers of both levels see `clk` 3.352 to 3.586 ns after its pin
(spread 0.234 ns); the top's port skew is 0.092 ns.

Worst path across an engine's edge
----------------------------------

Each session ranks the loads on the far side of every engine port's net by
slack and traces the worst (``build/flat/savu_tf/boundary.tsv`` and
``boundary.rpt``). Worst over the four engines, setup at slow and hold at
fast:

======  ======================================  ======  ======================================  ======
Mode    Into an engine (setup, slow)            Slack   Out of an engine (setup, slow)          Slack
======  ======================================  ======  ======================================  ======
func    scan_in_eng0[0] to u_engine0 SCD        0.835   u_engine1 bucket queue to scan_out      0.829
bist    same                                    0.835   same                                    0.829
shift   rst_n to u_engine0 RESET_B              -0.820  u_engine1 bucket queue to scan_out      20.386
======  ======================================  ======  ======================================  ======

Hold at fast is least into `u_engine1` on `bist_en` (0.210 ns, from
`u_repeat_eng1_bist.en_out`) and out of `u_engine1` on `trk_empty` (0.262 ns)
in every mode. The engines' own sign-off gives 0.389 / 0.070 ns and the
top's 0.698 / 0.130 ns: no crossing path binds in func or bist, where the
scan feed-throughs, timed as data in func, are the tightest.

Excerpt, func at slow, into `u_engine0` (capture clock through the top's and
`u_engine1`'s trees left out):

.. code-block:: text

                            2.963    6.583 ^ input external delay
     1    0.173    0.554    0.431    7.014 ^ scan_in_eng0[0] (in)
     1    0.056    0.357    0.504    7.518 ^ rebuffer9589/X (sg13g2_buf_1)
     1    0.171    0.245    0.229    7.747 v rebuffer15639/Y (sg13g2_inv_8)
     2    0.428    0.246    0.293    8.040 ^ rebuffer15640/Y (sg13g2_inv_8)
     1    0.058    0.375    0.996    9.036 ^ u_engine0/input4285/X (sg13g2_buf_1)
     1    0.003    0.050    0.231    9.267 ^ u_engine0/hold6657/X (sg13g2_buf_1)
                   0.050    0.000    9.267 ^ u_engine0/trk_last$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                                     0.835   slack (MET)

Excerpt, shift at slow, into `u_engine0` (40 repeaters of the top's reset
wire shortened to their ends):

.. code-block:: text

                            0.000    0.000 ^ input external delay
     1    0.009    0.046    0.024    0.024 ^ rst_n (in)
     1    0.023    0.039    0.117    0.141 ^ input11249/X (sg13g2_buf_8)
     ...  39 repeaters (load_slew*) across the die, 0.11 to 0.27 ns each
     4    0.055    0.062    0.140    5.761 ^ load_slew19185/X (sg13g2_buf_8)
     2    0.078    0.267    0.366    6.127 ^ _20954_/X (sg13g2_mux2_2)
     4    0.073    0.058    0.241    6.368 ^ u_engine0/input4284/X (sg13g2_buf_16)
     ...  10 repeaters of the engine's reset tree
     2    0.042    0.145    0.216    7.970 ^ u_engine0/load_slew5434/X (sg13g2_buf_2)
                   0.146    0.006    7.976 ^ u_engine0/u_cand_store.port_wdata[27]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                            7.400    7.400   max_delay
                           -0.244    7.156   library recovery time
                                    -0.820   slack (VIOLATED)

The reset bypass takes `rst_n` from the southeast bay to every register in
shift mode, under a bound of 7.4 ns that ignores clock latency. The top's
part reaches `u_engine0`'s pin, at the far northwest, after 6.13 ns. The
engine's timing view times its `rst_n` pin against the engine's clock, so
the top's own run, which ignores clock latency on this bound, finds
+0.358 ns at the pin and does not see the 1.85 ns inside the engine. The
other engines lie nearer the bay: `u_engine2` +0.047, `u_engine1` +0.405,
`u_engine3` +2.514 ns. In release 1.0 the same session passed at +1.053 ns;
the routability-driven placement of this layout moved the reset repeaters.

A trial that bounded the top's part to the engines' pins at 5.1 ns
(7.4 ns less 1.85 ns inside and 0.24 ns of recovery, and some margin), in
the top's shift constraints, met that bound at the clock stage (+0.640 ns
from -0.555), but the repair's buffers moved the placement so that the
first global route ended 82 edges short of tracks. It was stopped there
and is not committed.

Manifest
--------

``make handoff`` wrote both folders from ``b018b49`` (tree dirty by
``runs/signoff.csv``); the manifests are in ``build/handoff/LEVEL/``, and
the written SDCs read back within the 10 ps that the target allows.

What was not run
----------------

- A whole sign-off of the reset-bound trial above.
- The clean-checkout run of the commits after ``b018b49``: ``9df4761``
  changes only the flat timing's pass rule (shown failing on this run's
  shift session and passing on its func session), and the rest are
  records.
