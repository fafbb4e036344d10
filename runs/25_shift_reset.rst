Shift-mode reset into the engines, and release 1.1
==================================================

The clean run of ``b018b49`` (``runs/24_clean_signoff.rst``) left one miss:
flat timing in shift mode at the slow corner, where `rst_n` reaches
`u_engine0`'s registers through the reset bypass 0.820 ns late against the
7.4 ns bound. This record gives its cause, the change in ``e1d6cb0``, and
one ``make signoff`` on a clean clone of ``e1d6cb0`` with an empty build
folder, which is the sign-off of release 1.1. Both levels gave SIGNOFF
PASS with the outline goals, both ``--release`` runs passed, and every own
script passed, flat timing in every mode and corner included.

Cause
-----

In shift mode `rst_sync` and every reset pipeline pass `rst_n` from its pin
(southeast, x = 2,884 um on the south edge) straight to every register of
both levels, under the bound of 7.4 ns that ignores clock latency. The
top's part of the path was its reset pin's net as the repairs had left it:
40 repeaters from the pin to the bypass mux beside `u_engine0` in the far
northwest, put in for slew and length by the placement, global-route and
ECO repairs in turn, some of them two or three in one spot (buf_2, buf_2,
buf_8 at 1,966 um, 0.42 ns for no distance). The functional mode never
times this path, since there the bypass is off and `rst_n` ends at
`rst_sync`.

The top's shift-mode run did not see the miss because the engine's timing
view is written from the engine's functional constraints, where its `rst_n`
comes from the top's reset pipeline on `clk`. The view's setup arc at
`rst_n` (0.92 ns at slow for the pin's slew) is the engine's reset tree and
recovery less the engine's clock insertion delay. Against the 7.4 ns bound
the top could reach the pin up to 6.48 ns late, while the engine's own part
takes 2.09 ns (tree 1.85 ns, recovery 0.244 ns) and leaves the top 5.31 ns.

The trial in ``runs/24_clean_signoff.rst`` put a 5.1 ns bound to the
engines' pins in the top's shift constraints. Since the timer takes the
view's setup arc off that bound as well, it asked for 4.18 ns at the pin,
about 1.1 ns more than needed, and the repair at the clock stage moved
enough of the placement that the first global route ended 82 edges short.

Change
------

- ``constraints/savu_tf/shift_engine_reset.sdc``: a budget of 6.0 ns from
  `rst_n` to `u_engine*/rst_n`, ignoring clock latency, which with the
  view's arc leaves the top 5.08 ns, 0.23 ns inside the 5.31 ns that the
  engine's part allows. The reason is written in the file. The top's flow
  reads it only in the shift-mode session on the routed wires; sign-off
  reads ``shift.sdc`` alone, and flat timing judges the whole path.
- ``flow/savu_tf/eco_shift.tcl``: before its hold repair, the session
  repairs setup under the budget with ``-skip_cell_moves
  -skip_placing_again -skip_size_down``, and reports the arrival at each
  engine's pin before and after. No cell moves, so the stages up to the
  ECO, the first global route among them, are those of
  ``runs/23_route_gate.rst``. A first trial without ``-skip_size_down``
  also sized down 200 cells, port buffers among them: every functional path
  has the 40 ns scan period in this mode. It was not kept.

Arrival at the engines' pins at the slow corner, in ns, from the stage's
own lines in this run (slack against the 6.0 ns budget less the arc):

===========  ===============  ==============  ===============
Engine pin   Before           After           Flat, into regs
===========  ===============  ==============  ===============
u_engine0    6.092 (-0.989)   4.938 (+0.250)  +0.324
u_engine1    4.729 (+0.220)   3.665 (+1.519)  +1.628
u_engine2    5.162 (-0.135)   4.029 (+1.157)  +1.263
u_engine3    2.675 (+2.313)   2.391 (+2.598)  +2.779
===========  ===============  ==============  ===============

The repair sized up 89 cells (the reset net's repeaters to buf_8 and
buf_16) and added 42 buffers; the 582 hold buffers and 50 resized cells of
the hold repair are as before, and the router ended with no marker and no
antenna fault. Cell area went from 731,820 to 734,155 um2. The net keeps
its 40 repeaters in series (0.11 to 0.14 ns each): the repair took none
out, so the pairs in one spot stay, and the top's part is 5.06 ns where a
net with fewer, longer stages would take less.

Commands
--------

.. code-block:: sh

   git clone <repository> savu && cd savu        # at e1d6cb0
   ln -s /var/cache/savu/release-build build      # empty folder
   make signoff                                   # scripts/signoff_all.sh, which ends with make handoff

The run took 162 minutes of wall time on 15 cores (03:47:55 to 06:29:59); a clean-clone CI run of
the same commit (``.ci/run``, passed in 27 min 10 s) shared the cores for
its first 27 minutes. The sign-off runs wrote their figures to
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
   savu_tf slack: pass setup/func/slow_1p08V_125C 0.7061 ns, u_bin5.u_sram.u_macro/A_DOUT[13] to u_bin5.u_sram.a_rdata[13]$_DFF_P_/D
   savu_tf slack: pass recovery/shift/slow_1p08V_125C 0.94219 ns, rst_n to u_bin5.write_data_q[28]$_DFF_PP0_/RESET_B
   savu_tf slack: pass setup/shift/slow_1p08V_125C 1.503 ns, rst_n to u_engine0/rst_n
   savu_tf slack: pass hold/func/fast_1p32V_m40C 0.1299 ns, u_bin1.u_collar.op_port_b$_DFF_PP0_/Q to u_bin1.u_sram.u_macro/A_BIST_WEN
   savu_tf ir: pass drop/VDD 0.314 %, drop/VSS 0.3365 % (at most 2)
   savu_tf mutants: pass all 26 of 30, control 19 of 20
   savu_tf clocks: pass port_skew/func/slow_1p08V_125C/clk 0.09382 ns (at most 0.5)
   savu_tf goals: pass 5 of 5, die area 8.5444e+06 um2 (at most 8,545,000)

The top's worst setup over all modes is now the functional SRAM read
(+0.706 ns); the shift-mode reset paths to the top's own registers went
from +0.312 to +0.942 ns with the faster net. Power reads 148.7 mW in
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
     - 84
   * - route-gate-engine
     - pass
     - 0
   * - floorplan-engine
     - pass
     - 56
   * - signoff-engine
     - pass
     - 1,290
   * - signoff-engine-bist
     - pass
     - 369
   * - scan-engine
     - pass
     - 48
   * - build-top
     - pass
     - 459
   * - route-gate-top
     - pass
     - 0
   * - floorplan-top
     - pass
     - 527
   * - signoff-top
     - pass
     - 2,851
   * - signoff-top-bist
     - pass
     - 368
   * - scan-top
     - pass
     - 275
   * - flat-timing
     - pass
     - 430
   * - flat-boundary-case
     - pass
     - 234
   * - four-state
     - pass
     - 1
   * - probe-netlist
     - pass
     - 125
   * - release-engine
     - pass
     - 1,001
   * - release-top
     - pass
     - 1,451
   * - handoff
     - pass
     - 155
   * - antenna-engine
     - pass
     - 6,891
   * - antenna-top
     - pass
     - 6,891

The antenna decks ran on one core beside the other steps (0 markers in
each GDS; the engine's deck took 814 s and the top's 3,306 s); their row
gives the time from their start to the end of the wait for them.

Layout
------

The top's stages up to the functional ECO repeat those of
``runs/23_route_gate.rst`` exactly (four threads): the route gate passes
at both levels, the top's first global route has no edge short, detailed
route +0.696 ns with 0 markers, ECO +0.695 / hold +0.136. The shift-mode
session then gives the table above, with shift setup +0.250 ns and hold
+0.136 ns on its own extraction. Utilization is 52.2% at the top's
placement and 54.0% routed ((734,155 + 770,133) / 2,785,149 um2); the
engine is unchanged (51.5% routed).

Each timing view is written in a session with one corner loaded
(``flow/views.tcl``), so that the fast view does not take the slow corner's
clock-to-output. In this run the engine's fast view gives 0.72 ns from
`clk` to `bkt_credit` at the smallest slew and load, the slow view 1.83 ns.

.. image:: images/savu_tf_route_25.png
   :width: 700

The picture is drawn by ``flow/picture.tcl`` (as ``make pictures`` does)
from this run's final DEF and scaled to 1,400 pixels wide with ImageMagick
(``convert -resize 1400x -colors 256``).

Flat timing across the hierarchy
--------------------------------

``scripts/flat_timing.sh savu_tf savu_engine`` on both levels' sign-off
netlists and parasitics, in ns:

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

`clk` reaches all 20,443 registers of both levels 3.352 to 3.586 ns after
its pin (spread 0.234 ns); `reg_clk` its 469 within 0.019 ns.

Worst over the four engines of the path across an engine's edge
(``build/flat/savu_tf/boundary.tsv``), setup at slow, hold at fast:

======  ==================================  ======  ==================================  ======  =========  ===========
Mode    Into an engine (setup)              Slack   Out of an engine (setup)            Slack   Hold into  Hold out of
======  ==================================  ======  ==================================  ======  =========  ===========
func    scan_in_eng0[0] to u_engine0 SCD    0.833   u_engine1 bucket queue to scan_out  0.829   0.210      0.262
bist    as func                             0.833   as func                             0.829   0.210      0.262
shift   rst_n to u_engine0 RESET_B          0.324   u_engine1 bucket queue to scan_out  20.386  0.210      0.262
======  ==================================  ======  ==================================  ======  =========  ===========

Excerpt, shift at slow, into `u_engine0`:

.. code-block:: text

                            0.000    0.000 ^ input external delay
     1    0.009    0.046    0.024    0.024 ^ rst_n (in)
     1    0.032    0.045    0.122    0.146 ^ input11249/X (sg13g2_buf_8)
     ...  40 repeaters (load_slew*, now buf_8 and buf_16) across the die, 0.11 to 0.17 ns each
     2    0.020    0.036    0.108    4.732 ^ load_slew19185/X (sg13g2_buf_8)
     1    0.012    0.085    0.188    4.920 ^ _20954_/X (sg13g2_mux2_2)
     1    0.022    0.047    0.070    4.990 v rebuffer21042/Y (sg13g2_inv_4)
     2    0.079    0.076    0.071    5.061 ^ rebuffer21043/Y (sg13g2_inv_8)
     4    0.073    0.048    0.168    5.229 ^ u_engine0/input4284/X (sg13g2_buf_16)
     ...  10 repeaters of the engine's reset tree
     2    0.042    0.145    0.216    6.826 ^ u_engine0/load_slew5434/X (sg13g2_buf_2)
                   0.146    0.006    6.832 ^ u_engine0/u_cand_store.port_wdata[27]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                            7.400    7.400   max_delay
                           -0.244    7.156   library recovery time
                                     0.324   slack (MET)

Manifest
--------

``make handoff`` wrote both folders from ``e1d6cb0`` (tree dirty by
``runs/signoff.csv``). SHA-256, first 16 digits:

.. code-block:: text

   savu_engine.gds                  3b5df68a1f60a80e   savu_tf.gds                      670a014d7708bf97
   savu_engine.lef                  9135a517a434fc3d   savu_tf.lef                      fc7423909a1a2c8d
   savu_engine.v                    4708d85d6aa8367a   savu_tf.v                        4047b0bfb0d77371
   savu_engine_slow_1p08V_125C.lib  c01e475f7a6f9ba5   savu_tf_slow_1p08V_125C.lib      a5c9fd9ceeac9441
   savu_engine_typ_1p20V_25C.lib    25c6756adccfc58b   savu_tf_typ_1p20V_25C.lib        6e169cf25471fa51
   savu_engine_fast_1p32V_m40C.lib  439c3e0c3bd588d2   savu_tf_fast_1p32V_m40C.lib      66d3f5f5f5318919
   savu_engine_slow_1p08V_125C.spef 90917d2b0f141990   savu_tf_slow_1p08V_125C.spef     f146493d5092774b
   savu_engine_typ_1p20V_25C.spef   44f944242a5ea9ef   savu_tf_typ_1p20V_25C.spef       f130d727e792a58e
   savu_engine_fast_1p32V_m40C.spef f3f759582f105a2c   savu_tf_fast_1p32V_m40C.spef     2fba0aecbe7d6938
   sdc/savu_engine_func.sdc         e06cb52792b4d10b   sdc/savu_tf_func.sdc             93bd375d4cf9265b
   sdc/savu_engine_bist.sdc         aace4ea976a3aa04   sdc/savu_tf_bist.sdc             6077272a9b1e2ae2
   sdc/savu_engine_shift.sdc        b64972d131573939   sdc/savu_tf_shift.sdc            ddd00f932ae89419
   savu_engine_scan_chains.txt      f255346909b3e8b4   savu_tf_scan_chains.txt          7aa2844f7b166050
   budgets/func.txt                 c621cf1d0d39185d   readback.tsv                     29e2418b477cf340
   budgets/bist.txt                 3376789c4ec75eea
   budgets/shift.txt                c82f852c9fee24a7
   readback.tsv                     36430053d15ca5a8

The written SDCs, timed alone on each level's netlist and sign-off
parasitics, land within 7.7 ps of the sign-off figures
(``readback: PASS savu_engine, 6 sessions within 10 ps of sign-off``, the
same for ``savu_tf``; the table is in ``doc/integration.rst``, "Views"), and
the engine budgets of this run stand in the same notes.

What was not run
----------------

- A whole sign-off of the trial worktree: its stages and figures equal
  those of this run, which rebuilt everything from the clean clone.
- The clean-checkout run of the commits after ``e1d6cb0``, which change
  documents and records only. Release 1.1 is tagged ``v1.1`` on the commit
  that adds this record; its flow, constraints and RTL are those of
  ``e1d6cb0``.
- CI (``.ci/run``) ran on a clean clone of ``e1d6cb0`` and passed in
  27 min 10 s, over the 20 minutes aimed at, while it shared the cores
  with this run.
