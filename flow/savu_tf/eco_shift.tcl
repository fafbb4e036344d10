source flow/lib/design.tcl
source flow/lib/repair.tcl
source flow/savu_tf/setup.tcl

# SHIFT-MODE HOLD ON THE ROUTED WIRES
# The clock stage repairs shift mode on placement estimates, where scan_clk reaches the register
# domain's tree through delay cells that meet the main tree's mean arrival. The ECO repairs the
# functional mode alone. Routed and extracted, the trees moved the crossings between the two domains
# and the register port's inputs by up to 0.14 ns, and sign-off found them 0.04 ns short of hold at
# the fast corner (runs/23_route_gate.rst). This session loads the shift constraints on the routed
# design, repairs their hold on the extracted wires and routes the change.
read_corner_libraries $route_corners
read_db $build/11_eco.odb
set ::clock_tree_built 1
read_constraints shift
file mkdir $build/parasitics
extract_routed $build/parasitics/11_eco_shift_before $route_corners
report_corners 11_eco_shift_before $route_corners

# REPAIR
route_layers
global_route -start_incremental
repair_timing -hold -hold_margin $shift_eco_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/11_eco_shift_congestion.rpt
check_placement -verbose

# ROUTE AGAIN
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/reports/11_eco_shift_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
detailed_route -output_drc $build/reports/11_eco_shift_antenna_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set antenna_faults [check_antennas -report_file $build/reports/11_eco_shift_antenna_check.rpt]
if {$antenna_faults > 0} {
  error "eco_shift: $antenna_faults nets fail the antenna check after the shift-mode repair"
}
global_connect
check_placement -verbose

save_stage 11_eco_shift
extract_routed $build/parasitics/11_eco_shift $route_corners
report_stage 11_eco_shift
report_corners 11_eco_shift $route_corners
