source flow/lib/design.tcl
source flow/savu_tf/setup.tcl

open_clocked_stage 10_route $route_corners

# EXTRACTED TIMING
# Slew, setup and hold are repaired once more on the routed wires, with the slow corner's maximum
# capacitance, which the estimates of the earlier stages leave out.
file mkdir $build/parasitics
extract_routed $build/parasitics/11_eco_before $route_corners
report_corners 11_eco_before $route_corners

# REPAIR
route_layers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/11_eco_congestion.rpt
check_placement -verbose

# ROUTE AGAIN
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/11_eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ANTENNAS
# The top's long wires break antenna rules again once they are routed in detail, so diodes go in on the
# detailed routes and the router runs once more to join them.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
detailed_route -output_drc $build/reports/11_eco_antenna_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $build/reports/11_eco_antenna_check.rpt
global_connect
check_placement -verbose

save_stage 11_eco
extract_routed $build/parasitics/11_eco $route_corners
report_stage 11_eco
report_corners 11_eco $route_corners
