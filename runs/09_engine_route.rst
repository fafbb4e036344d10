Engine route, GDS and sign-off
==============================

Stage reached: GDS, views and a whole sign-off run of `savu_engine`. The flow
goes on from the clock tree in stages with a database each: global route
with repair, antenna diodes, detailed route, an ECO on the extracted wires
and fill cells. The GDS is the routed DEF merged with the kit's cell and
memory layouts, and the views are written from the final database with
extracted parasitics, one corner a session.

The first route met timing by the global router's estimates (+0.865 ns) but
missed by 0.706 ns once extracted at the slow corner:

.. code-block:: text

   Startpoint: u_bucket_queue.u_collar.port_b_2$_DFF_PN0_
   Endpoint: u_bucket_queue.u_collar.fail$_DFFE_PN0P_
      1    0.169    2.521    2.227    8.319 ^ _34414_/Y (sg13g2_o21ai_1)
   -0.910   slack (VIOLATED)          (before the port buffers went in; -0.706 after)

The estimates took their layer values from the technology LEF. Summed over
all nets the global routes gave 131.6 pF of wire against 209.9 pF extracted,
so every long net was read at about 60% of its load. Every stage now takes
the platform's layer values, which were fitted to extraction, and the routed
slack lands 0.29 ns under the global route's.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Routed (max RC)
     - After ECO
     - Sign-off setup / hold
   * - LEF layer values
     - +0.865
     - -0.706
     - +0.198
     - +0.269 / +0.046
   * - platform layer values
     - +0.630
     - +0.342
     - +0.343
     - +0.346 / +0.067

The first sign-off run failed structure, equiv and rtl on one cause.
Synthesis tied the scan outputs low on one net named `scan_out[0]`, which
also fed logic, and the stitch kept that name on the tie net:

.. code-block:: text

   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   fail registers: 1 of 3533 registers' next states differ from the synthesised netlist: u_cand_store.port_wdata[11]

The stitch now renames such a net. The same run showed that no port had a
buffer, so placement now buffers the ports.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Kit cells
   * - clock tree
     - +0.500
     - 0
     - +0.101
     - 
     - 
     - 24,904
   * - global route
     - +0.630
     - 0
     - +0.100
     - none over the real tracks
     - 
     - 25,540
   * - detailed route
     - +0.342
     - 0
     - +0.049
     - 
     - 0
     - 25,550
   * - ECO
     - +0.343
     - 0
     - +0.136
     - 
     - 0
     - 25,941
   * - sign-off
     - +0.346
     - 0
     - +0.067
     - 
     - 0
     - 25,941

Area is 636,339 um2 with the memories, 51.8% of the core. Lines of the
sign-off report:

.. code-block:: text

   PASS  slack        63 of 63 items passed
         pass setup/func/slow_1p08V_125C: 0.34602 ns (at least 0), u_cand_store.u_sram.u_macro/A_DOUT[49] to u_cand_store.u_sram.rdata[49]$_DFF_P_/D
   PASS  ir           drop/VDD 0.095 % (at most 1) over the 22 TopMetal1 pin shapes

Every layout, timing, deck and logic check passed, DRC with the main and the
extra rules, LVS, antennas, equivalence and the RTL check among them. Two
failed, neither in the layout. The gate-level runs from all ones failed at the
first clock edge on the assertion in `bin_ram` at the top, which sampled
before the reset had acted; it now samples on the falling edge. The record
check found no row for the engine in the run table yet.

The BIST variant of the configuration reads 16.1 mW on the BIST run against
20.1 mW on the workload, and 0.063% of drop on VDD. Its power window is the
whole run.

Not run here: flat timing with the top, density fill, and the antennas of
nets that cross the engine's edge, which the top protects with diodes.

.. image:: images/savu_engine_route.png
   :width: 600
