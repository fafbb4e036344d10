Hand-off views, engine budgets and scan chain descriptions
==========================================================

Stage reached: ``make handoff`` on the routed layouts of both levels from
``runs/17_top_52.rst`` (engine as in ``runs/16_top_signoff.rst``), with the
sign-off runs recorded there. No layout stage was run for this record.
Everything below regenerates from the routed databases, so the figures
will change when the layouts are rebuilt.

Views
-----

``make handoff`` now writes, for each level, GDS, LEF, Liberty at slow,
typical and fast, the final netlist, the flow's SPEF per corner, one SDC a
mode, the scan chain description and, for the engine, the budgets. The
manifest ``MANIFEST.sha256`` lists every file with its SHA-256 under two
comment lines that give the commit (``git rev-parse HEAD``) and whether the
tree was clean. The source SDCs and ``constraints/margins.tcl`` are no
longer copied.

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - SDC
     - ``make sdc-engine``, ``sdc-top``: a layout session a mode
       (``flow/handoff_sdc.tcl``) reads the final database, the flow's
       parasitics of all three corners and the mode's SDC with the tree
       built, then writes the SDC. ``scripts/handoff_sdc.py`` carries each
       exception's reason over from the source SDC and drops the slow
       library's name from the driving cells, so that each corner's reader
       finds the cell in its own library
   * - read-back
     - ``make readback-engine``, ``readback-top``
       (``scripts/readback_timing.py``): the written SDCs timed alone in
       OpenSTA on the final netlist with the sign-off run's SPEF, against
       that run's report
   * - scan chains
     - ``make scan-chains-engine``, ``scan-chains-top``
       (``flow/scan_chains.tcl``), traced through the final database
   * - budgets
     - ``make budgets-engine`` (``flow/budgets.tcl``, ``scripts/budgets.py``)

Read-back
---------

Setup and hold WNS in ns. The sign-off figures are those of the whole runs
of ``runs/16_top_signoff.rst`` (engine) and ``runs/17_top_52.rst`` (top),
whose reports name the same ``final.def`` as the copied builds. The
sign-off extraction is used, because the flow's own SPEF gave 0.292 ns
setup at the top's slow corner (0.334 in sign-off) and 0.410 at the
engine's (0.389).

.. code-block:: text

   level        mode   corner           setup    signoff_setup  setup_ps  hold    signoff_hold  hold_ps  result
   savu_engine  func   slow_1p08V_125C  0.3894   0.3894         +0.0      0.3356  0.3356        +0.0     pass
   savu_engine  func   fast_1p32V_m40C  1.8773   1.8755         +1.8      0.1168  0.1168        +0.0     pass
   savu_engine  bist   slow_1p08V_125C  0.3894   0.3894         +0.0      0.2585  0.2551        +3.4     pass
   savu_engine  bist   fast_1p32V_m40C  1.8773   1.8755         +1.8      0.0689  0.0705        -1.6     pass
   savu_engine  shift  slow_1p08V_125C  21.5137  21.5100        +3.7      0.2585  0.2551        +3.4     pass
   savu_engine  shift  fast_1p32V_m40C  22.9143  22.9125        +1.8      0.0689  0.0705        -1.6     pass
   savu_tf      func   slow_1p08V_125C  0.3342   0.3342         +0.0      0.3296  0.3296        +0.0     pass
   savu_tf      func   fast_1p32V_m40C  2.6484   2.6393         +9.2      0.0940  0.0940        +0.0     pass
   savu_tf      bist   slow_1p08V_125C  0.3342   0.3342         +0.0      0.3296  0.3296        +0.0     pass
   savu_tf      bist   fast_1p32V_m40C  2.6484   2.6393         +9.2      0.0940  0.0940        +0.0     pass
   savu_tf      shift  slow_1p08V_125C  1.0019   1.0019         +0.0      0.2846  0.2846        +0.0     pass
   savu_tf      shift  fast_1p32V_m40C  4.7549   4.7549         +0.0      0.0882  0.0882        +0.0     pass

The tolerance is 10 ps. The written SDC takes the reference register of
the port budgets over all three corners, where sign-off takes one in each
corner's session, so port paths move by a few ps. The largest, +9.2 ps, is
the top's fast-corner setup on the `scan_out_eng` outputs. Each level's
six sessions take 20 s (engine) and 35 s (top) on three threads.

Checks seen to fail
-------------------

- Read-back: a copy of the top's written SDCs without
  ``set_clock_uncertainty -setup 0.2200 clk`` in `func` fails, as it should:

  .. code-block:: text

     savu_tf  func   slow_1p08V_125C  0.5542  0.3342  +220.0  0.3296  0.3296  +0.0  FAIL
     savu_tf  func   fast_1p32V_m40C  2.8684  2.6393  +229.2  0.0940  0.0940  +0.0  FAIL
     readback: FAIL savu_tf, 2 of 6 sessions differ from sign-off by more than 10 ps

- Reasons: a copy of the top's `func` SDC without the comment above one
  hold false path, a written file without one case analysis line, and one
  whose hold false paths were turned into setup false paths each fail:

  .. code-block:: text

     handoff_sdc: FAIL, /tmp/ho/noreason.sdc:37: exception without a reason: set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
     handoff_sdc: FAIL, constraints/savu_tf/func.sdc:14: the reason of 'set_case_analysis 0 [get_ports bist_mode]' matches no written exception
     handoff_sdc: FAIL, /tmp/ho/extra_tf.sdc:893: written exception matches no exception of constraints/savu_tf/func.sdc: set_false_path -setup ...

- Scan description: a copy of the engine's description with two flops of
  chain 3 swapped, and one with a flop taken out of chain 5, each stop the
  scan shift check before simulation:

  .. code-block:: text

     scan_shift: ERROR, savu_engine: the netlist shifts into u_interp.predict_position[99]$_DFF_PN0_ after net u_interp.predict_position[98], the description names u_interp.predict_position[88]$_DFF_PN0_
     scan_shift: ERROR, savu_engine: the netlist shifts into u_hit_loader.g_plane[2].g_slot[4].hit[23]$_DFF_PN0_ after net scan_in[5], the description names u_hit_loader.g_plane[2].g_slot[3].hit[26]$_DFF_PN0_

Scan chains
-----------

The engine's description holds 8 chains of 441 or 442 flops and the top's
41 chains: the top's 9 (788 or 789 on `clk`, 469 on `reg_clk`) and the 32
of the engines under their instance names. These are the lengths that
stitching recorded. No chain inverts (repair's inverters on the chains
come in pairs). With the descriptions, ``scripts/scan_shift.py savu_engine``
and ``savu_tf`` follow every chain flop by flop through the netlist and
flush all 8 and all 41 chains (23 s and 77 s). The description's clock is
not checked against the netlist by the scan shift check, only by the
tracing session, which stops on a chain with more than one clock.

Budgets
-------

The comparison with the engine's split is in the integration notes,
section "Budgets". In short, every registered port group leaves the top
more than 2.2 ns of its 4.444 ns share except `bist_fail` (0.113 ns). The
scan ports are over the split by 0.947 ns (`scan_in`) and 1.203 ns
(`scan_out`) in functional mode and by 2.4 and 2.7 ns of the 16 ns in shift
mode, since they are unregistered feed-throughs from the top's test pins.
The engine's side covers them, and both levels pass sign-off. The budgets
use the flow's own extraction, not the sign-off one.

Not run, and weaknesses
-----------------------

- The first ``make handoff`` was called with ``-o`` on both
  ``final.odb``. Make then ran the final-database copy (``12_fill`` to
  ``final``) and the GDS merge of both levels. ``final.odb`` and
  ``final.def`` came out byte for byte as before (their hashes match the
  sign-off reports), but the merged GDS files now differ in their hash from
  the ones that sign-off read. A later call without ``-o`` ran no layout
  rule. The hand-off GDS is therefore a fresh merge of the signed-off DEF,
  not the signed-off file itself.
- The hand-off SPEF is the flow's own, which reads 42 ps less setup than
  sign-off at the top. The read-back, and so the figures above, need the
  sign-off run of the same layout, and ``make handoff`` fails without it.
- The manifest names the commit at which ``make handoff`` ran. Views that
  an earlier commit built are reused as long as their input stamps match.
- No sign-off run was made on the written SDCs, and the budgets were not
  tried on the engine's own layout.
