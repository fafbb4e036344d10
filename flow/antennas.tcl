source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

open_clocked_stage 8_global_route $route_corners

# ANTENNA REPAIR
# Diodes go in on the global routes, where the placer still has room beside the gates.
route_layers
check_antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/9_antenna_check.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
save_stage 9_antennas
report_stage 9_antennas
report_corners 9_antennas $route_corners
