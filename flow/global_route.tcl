source flow/lib/design.tcl
source flow/lib/repair.tcl
source flow/$::env(LEVEL)/setup.tcl

open_clocked_stage 7_clock $route_corners

# BLOCK PIN DIODES
if {[llength $block_views]} {
  puts "block pins: [protect_block_pins $antenna_diode] diodes"
  detailed_placement
  global_connect
}

# GLOBAL ROUTE
# The router keeps a route whose edges exceed the adjusted capacity as long as real tracks are free,
# so the log's summary of overflow and the congestion report are read before detailed routing.
route_layers
file mkdir $build/reports
global_route -congestion_report_file $build/reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 8_global_route_first $route_corners

# REPAIR
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/8_congestion_repair.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
save_stage 8_global_route
report_stage 8_global_route
report_corners 8_global_route $route_corners
