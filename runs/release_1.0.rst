Release 1.0: clean-checkout sign-off and hand-off
=================================================

Release 1.0 is signed off by the sign-off command at both levels: in one
``make signoff`` on a clean clone of ``67d8d90`` with an empty build folder,
the engine partition and the top each gave SIGNOFF PASS, with the outline
goals of the locked limits, and again SIGNOFF PASS under the release bars.
Every own check passed except the top's route gate, which stands in
``signoff/pending`` with the gap between global and detailed route.

Commands
--------

.. code-block:: sh

   git clone <repository> savu && cd savu
   ln -s /var/cache/savu/release-build build      # empty folder
   make signoff                                   # scripts/signoff_all.sh, which ends with make handoff

The whole run took 80 minutes 40 seconds of wall time on 15 cores. The sign-off
runs wrote their figures to ``runs/signoff.csv`` (``--record``), which is
committed from that clone, so the manifests mark the tree as dirty.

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
   savu_tf slack: pass setup/func/slow_1p08V_125C 0.48562 ns, u_track_merger.order_read[0]$_DFFE_PP0P_/Q to u_track_merger.rec_data[24]$_DFFE_PP0P_/D
   savu_tf slack: pass hold/shift/fast_1p32V_m40C 0.031396 ns, reg_wdata[19] to u_reg_port.win[19]$_DFFE_PP1P_/D
   savu_tf ir: pass drop/VDD 0.30783 %, drop/VSS 0.32042 % (at most 2)
   savu_tf mutants: pass all 26 of 30, control 19 of 20
   savu_tf clocks: pass port_skew/func/slow_1p08V_125C/clk 0.08778 ns (at most 0.5)
   savu_tf goals: pass 5 of 5, die area 8.5444e6 um2 (at most 8,545,000)

The BIST-power variants read 0.061% and 0.066% (engine) and 0.316% and
0.325% (top) on VDD and VSS, and the top 149 mW against 147.3 mW in
functional mode.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time, s
   * - engine to GDS and views
     - pass
     - 57
   * - engine route gate
     - pass
     - 0
   * - engine floorplan check
     - pass
     - 33
   * - engine whole sign-off, ``--record``
     - SIGNOFF PASS
     - 855
   * - engine BIST power and drop
     - pass
     - 192
   * - engine scan shift, 8 chains
     - pass
     - 32
   * - top to GDS and views
     - pass
     - 236
   * - top route gate
     - fail, 1 edge short
     - 0
   * - top floorplan check
     - pass
     - 200
   * - top whole sign-off, ``--record``
     - SIGNOFF PASS
     - 1,452
   * - top BIST power and drop
     - pass
     - 177
   * - top scan shift, 41 chains
     - pass
     - 95
   * - flat timing, 6 sessions, with clock report
     - pass
     - 171
   * - four-state reset run
     - pass
     - 0 (under a second)
   * - macro probe on the routed netlists
     - pass, bin to queue 5 cycles
     - 48
   * - engine release run
     - SIGNOFF PASS
     - 520
   * - top release run
     - SIGNOFF PASS
     - 710
   * - hand-off views, read-back within 10 ps
     - pass
     - 62
   * - stricter antenna deck, engine and top (beside the runs above)
     - pass, 0 markers each
     - 353 and 1,312

The floorplan check's channel item was added after ``67d8d90``. It was run
on the same build and passes: both rows' channels are 40.00 um and hold no
cell.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Setup (slow)
     - Hold (fast)
   * - global route, after repair
     - -0.608
     - +0.099
   * - antenna repair
     - -0.749
     - +0.102
   * - detailed route, 0 router markers
     - +0.318
     - -0.035
   * - ECO round 1
     - +0.317
     - +0.139
   * - sign-off, all modes
     - +0.486
     - +0.031

The engine is the layout of ``runs/16_top_signoff.rst``: 0 router markers,
setup +0.389 ns. Utilization is 52.1% at the top's placement and 53.6%
routed, 51.5% in the routed engine.

.. image:: images/savu_tf_route_v1.png
   :width: 700

Manifest
--------

``make handoff`` wrote both folders from ``67d8d90`` (tree dirty by
``runs/signoff.csv``). SHA-256, first 16 digits:

.. code-block:: text

   savu_engine.gds                  c4b4e23965209f2f   savu_tf.gds                      b3f65c6ccae229f1
   savu_engine.lef                  9135a517a434fc3d   savu_tf.lef                      46f3c6a980b065cd
   savu_engine.v                    4708d85d6aa8367a   savu_tf.v                        8bf68ddd9c4bd45f
   savu_engine_slow_1p08V_125C.lib  c01e475f7a6f9ba5   savu_tf_slow_1p08V_125C.lib      38416b60914ce68a
   savu_engine_typ_1p20V_25C.lib    25c6756adccfc58b   savu_tf_typ_1p20V_25C.lib        f6c2710e3d4af038
   savu_engine_fast_1p32V_m40C.lib  439c3e0c3bd588d2   savu_tf_fast_1p32V_m40C.lib      66b38e0541de49f6
   savu_engine_slow_1p08V_125C.spef 90917d2b0f141990   savu_tf_slow_1p08V_125C.spef     8b9f463672aca07f
   savu_engine_typ_1p20V_25C.spef   44f944242a5ea9ef   savu_tf_typ_1p20V_25C.spef       904fe86b0ad15019
   savu_engine_fast_1p32V_m40C.spef f3f759582f105a2c   savu_tf_fast_1p32V_m40C.spef     d3fa7a3348768296
   sdc/savu_engine_func.sdc         e06cb52792b4d10b   sdc/savu_tf_func.sdc             cf4d4795f5b3a41a
   sdc/savu_engine_bist.sdc         aace4ea976a3aa04   sdc/savu_tf_bist.sdc             491ebf42d7b1d9d1
   sdc/savu_engine_shift.sdc        b64972d131573939   sdc/savu_tf_shift.sdc            4961b0ab807fdac6
   savu_engine_scan_chains.txt      f255346909b3e8b4   savu_tf_scan_chains.txt          7aa2844f7b166050
   budgets/func.txt                 82eb31659d7a374f   readback.tsv                     880211b29f1d528a
   budgets/bist.txt                 f784491985ea4bcc
   budgets/shift.txt                45baeb791363ff36
   readback.tsv                     36430053d15ca5a8

The written SDCs, timed alone on each level's netlist and sign-off
parasitics, land within 6.5 ps of the sign-off figures (``doc/integration.rst``,
"Views"), and the engine budgets and flat timing table stand in the same
notes.

What was not run
----------------

- The worst path across an engine boundary in each mode: a flat session
  that reported paths through every engine pin had not finished after 20
  minutes and was stopped. The flat table gives each mode's worst path,
  and the budgets give every engine port group's margins.
- No whole sign-off run of the layouts judged only at global route
  (``runs/21_top_closure.rst``).
- The CI of a clean clone (``.ci/run``) passed on ``67d8d90`` in 19 minutes
  11 seconds and on ``e1e6dc2``, which carries these records and the
  floorplan check's channel item, in 16 minutes 51 seconds. The commits
  after ``e1e6dc2`` change documents alone.
