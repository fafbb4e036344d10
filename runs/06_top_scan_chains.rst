Top scan chains
===============

Stage reached: first global placement of the top. The stitch stopped:

.. code-block:: text

   Error: stage.tcl, 3 scan: 6131 flops need more than 7 chains of 800

The top has 6,600 flops, 6,131 on the main clock and 469 on `reg_clk`.
Chains stay within one clock domain, so `reg_clk` needs one pair of scan
ports, and the main domain's 6,131 flops need 8 chains of at most 800. With
eight scan ports only 7 chains were left for the main domain.

The limit of 800 flops a chain was not raised. The RTL widens `scan_in_top`
and `scan_out_top` to 9 bits: 8 main chains of at most 767 flops and the last
pair for `reg_clk`. The flow and the top's constraints take the last port
pair for `reg_clk` and all others for the main domain, so both follow the new
width unchanged.

To judge the top's placement meanwhile, a copy of the flow allowed 900 flops
a chain and nothing else. That copy placed with +0.385 ns and clocked with
+0.761 ns setup and +0.100 ns hold; a global route for reading gave no
overflow and -0.897 ns, from the dispatcher's lane control:

.. code-block:: text

   global route:  u_dispatcher.lane[1].position[5] -> u_dispatcher.lane[1].position[4]   -0.897

The lane control runs about 20 logic stages through the shared bin arbiter,
so the RTL registers the arbiter's result before the lanes use it.

.. image:: images/savu_tf_place_900.png
   :width: 700
