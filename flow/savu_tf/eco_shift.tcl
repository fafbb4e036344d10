source flow/lib/design.tcl
source flow/lib/repair.tcl
source flow/savu_tf/setup.tcl

# Arrival of rst_n at each engine's pin, against the budget, at the slow corner.
proc report_engine_resets {stage} {
  foreach pin [get_pins u_engine*/rst_n] {
    set path [find_timing_paths -from [get_ports rst_n] -to $pin -path_delay max -corner slow_1p08V_125C]
    if {[llength $path] == 0} {
      error "eco_shift: no timed path from rst_n to [get_full_name $pin]"
    }
    puts [format "%s reset %s: arrival %.3f slack %.3f" $stage [get_full_name $pin] \
      [get_property $path arrival] [get_property $path slack]]
  }
}

# SHIFT MODE ON THE ROUTED WIRES: THE ENGINES' RESET AND HOLD
# The clock stage repairs shift mode on placement estimates, where scan_clk reaches the register
# domain's tree through delay cells that meet the main tree's mean arrival. The ECO repairs the
# functional mode alone. Routed and extracted, the trees moved the crossings between the two domains
# and the register port's inputs by up to 0.14 ns, and sign-off found them 0.04 ns short of hold at
# the fast corner (runs/23_route_gate.rst). This session loads the shift constraints on the routed
# design with the engines' reset budget, repairs the reset's setup and then hold on the extracted wires,
# and routes the change.
read_corner_libraries $route_corners
read_db $build/11_eco.odb
set ::clock_tree_built 1
read_constraints shift
read_sdc constraints/savu_tf/shift_engine_reset.sdc
file mkdir $build/parasitics
extract_routed $build/parasitics/11_eco_shift_before $route_corners
report_corners 11_eco_shift_before $route_corners
report_engine_resets 11_eco_shift_before

# REPAIR
# The reset pin's net crosses the die from the south edge to every engine, buffered until now only for
# slew and length, by several repairs in turn: 40 buffers, some three in one spot, took 6.1 ns to
# u_engine0. Setup repair under the engines' reset budget (constraints/savu_tf/shift_engine_reset.sdc)
# rebuffers and sizes it for delay. It moves no cell, so the routed placement around the net stays,
# and sizes none down: every functional path has the 40 ns scan period in this mode, and a trial
# without that option sized down 200 cells, port buffers among them, that the functional mode needs.
route_layers
global_route -start_incremental
repair_timing -setup -setup_margin $shift_eco_setup_margin -skip_cell_moves -skip_placing_again -skip_size_down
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
report_engine_resets 11_eco_shift
