source flow/lib/design.tcl
source flow/lib/floorplan.tcl
source flow/lib/repair.tcl
source flow/$::env(LEVEL)/setup.tcl

open_stage 5_stitch

# CONSTRAINT CHECK
# An endpoint without a constraint stops the flow here.
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks

# PLACEMENT
# Where the level asks for it, the placer judges crowding by routes under the global router's own layer
# adjustments and swells the cells where those routes run over, so that logic makes room in the
# channels that the long wires need.
if {$place_routability} {
  route_layers
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

# RESET TREES
# Timing-driven placement strings the reset nets into long chains of buffers, which then set the
# recovery paths, so their buffers go and repair_design builds each tree anew by fanout.
set reset_buffers [reset_tree_buffers]
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}
puts "reset trees: [llength $reset_buffers] buffers removed"
estimate_parasitics -placement

# PORT BUFFERS
# Each switching port meets one buffer. Inputs under case analysis in the functional mode are left out
# by buffer_ports, so those that switch in another mode get theirs by name, kept from later repairs.
buffer_ports
foreach name $mode_inputs {
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $port_buffer \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
  set_dont_touch $buffer
}

# REPAIR
# The scan enable is held by case analysis in functional mode, so its tree is built with -case_ports.
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect
check_placement -verbose
check_macros
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
save_stage 6_place
report_stage 6_place
