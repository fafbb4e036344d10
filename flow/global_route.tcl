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
set rounds {}
if {$route_congestion_rounds > 0} {
  set rounds [list -congestion_iterations $route_congestion_rounds]
}
global_route {*}$rounds -congestion_report_file $build/reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 8_global_route_first $route_corners

# REPAIR
# Each round repairs on the estimate of the routes that it starts from. The routes that close its
# session can detour further around crowded edges, so a net across the spine grows after the repair
# has judged it: the round runs again on the new routes while setup still misses at the slow corner.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/8_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_corners 8_global_route_round$round $route_corners
  if {[worst_slack -max -corner [lindex $route_corners 0]] >= 0.0} {
    break
  }
}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
save_stage 8_global_route
report_stage 8_global_route
report_corners 8_global_route $route_corners
