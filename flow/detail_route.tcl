source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

open_clocked_stage 9_antennas $route_corners

# DETAILED ROUTE
# The router follows the saved guides and cures the antenna faults that its own wires bring.
set_routing_layers -signal $signal_layers
lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $build/reports
detailed_route -output_drc $build/reports/10_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $build/reports/10_antenna_check.rpt
global_connect
check_placement -verbose

save_stage 10_route
file mkdir $build/parasitics
extract_routed $build/parasitics/10_route $route_corners
report_stage 10_route
report_corners 10_route $route_corners
