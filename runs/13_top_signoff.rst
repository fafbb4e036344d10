Top sign-off, first whole run
=============================

Stage reached: a whole sign-off run of `savu_tf` on the routed top of
``runs/12_top_route.rst``, with the signed-off engine as a hardened block. It
failed, and every failing item stands in the pending list with its figure.

.. code-block:: text

   PASS  slack  setup/func/slow_1p08V_125C: 0.2315 ns, u_repeat_eng0.trk_data_out[30] to u_track_merger.rec_data[30]
                hold/func/fast_1p32V_m40C: 0.11802 ns, hit4_data[3] to u_hit_port4.skid_data[3]
   PASS  ir     drop/VDD 0.324 % (at most 2), drop/VSS 0.34142 %
   PASS  routing  0 of 40387 signal nets open, 0 violations
   PASS  gatesim  every run on the synthesized and final netlists, from three random starts and from all ones
   PASS  levels   build/signoff/savu_engine/report.json says PASS
   PASS  goals    6.98, 20.71, 81 and 5144 against 8, 30, 120 and 8000
   FAIL  slack  recovery/shift/slow_1p08V_125C: -2.2809 ns, rst_n to u_bucket_sorter.link[0].drops[8]/RESET_B
                hold/shift/slow_1p08V_125C: -2.9996 ns, u_cfg_sync.status_acknowledge to u_status_acknowledge_sync.stage1
   FAIL  clocks port_skew/shift/slow_1p08V_125C/scan_clk: 3.2432 ns (at most 1.2)
   FAIL  drc    gds/cells: u_engine2 (savu_engine) is not at (860.08, 484.06) in the GDS; M4.d 2, M4.e 2, M5.e 6
   FAIL  lvs    the connections were not compared, since the cells differ
   OPEN  mutants  25 of 30 caught (at least 26)

Functional and BIST modes meet setup and hold at every corner, and the
gate-level runs include the BIST run on the final netlist, in which every
macro passes within 5,144 cycles. The top's static drop is 0.32% on VDD and
0.34% on VSS against its share of 2.0%.

The misses have three causes, none in the RTL:

- Shift mode. The `clk` and `reg_clk` trees are built apart, with insertion
  delays of about 4.5 and 1.3 ns, and meet only when both run on `scan_clk`.
  The status handshake of `u_cfg_sync` and the register port's outputs then
  miss hold by up to 3.0 ns, and the port registers of the `reg_clk` domain
  lie 3.2 ns from the mean. In the same mode the reset pin reaches every unit
  through the test bypass and misses the 7.4 ns bound by 2.28 ns. The next
  run builds the `reg_clk` tree to the main tree's insertion and repairs hold
  in shift mode too.
- The GDS merge places the two mirrored engines at the wrong origin, so DRC
  and LVS find cells that differ from the database, and LVS compares
  nothing. The ten rule markers are Metal4 and Metal5 spacing and area at
  the mirrored engines' `rst_n` pins and near the spine channels.
- The top's run has no row in ``runs/signoff.csv`` yet.

Not run here: flat timing on this layout and the stricter antenna deck.
