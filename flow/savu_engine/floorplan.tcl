source flow/lib/design.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/savu_engine/setup.tcl

read_libraries slow_1p08V_125C
read_verilog $build/synth.v
link_design savu_engine
read_constraints func

# OUTLINE
# The core holds the grown cells and both macros at the target utilization.
set cell_area [planned_cell_area $growth]
set macro_area [sum_macro_area]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set rows [expr {round($core_area / $core_width / 3.78)}]
set sites [expr {round($core_width / 0.48)}]
initialize_floorplan -site CoreSite -rows $rows -sites $sites -core_space $core_margin
lassign [core_box] core_left core_bottom core_right core_top
lassign [die_box] die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
puts "floorplan: cells [format %.0f $cell_area] um2 planned, macros [format %.0f $macro_area] um2, core [format %.2f [expr {$core_right - $core_left}]] x [format %.2f [expr {$core_top - $core_bottom}]] um"
make_row_tracks $row_track_layers $site_width $track_step_y
set_routing_layers -signal $signal_layers

# MACROS
# The bucket queue lies against the north edge with its pins down, and the candidate store
# below it flipped with its pins up, so that both face one channel.
set queue [find_macros RM_IHPSG13_2P_*]
set store [find_macros RM_IHPSG13_1P_*]
if {[llength $queue] != 1 || [llength $store] != 1} {
  error "floorplan: expected one bucket queue and one candidate store"
}
set middle [expr {($core_left + $core_right) / 2}]
lassign [macro_size $queue] queue_width queue_height
lassign [macro_size $store] store_width store_height
set queue_y [expr {$core_top - $queue_height}]
set store_y [snap_down [expr {$queue_y - $macro_channel - $store_height}] 3.78 $core_bottom]
place_fixed_macro $queue [snap [expr {$middle - $queue_width / 2}] 0.48 $core_left] $queue_y R0
place_fixed_macro $store [snap [expr {$middle - $store_width / 2}] 0.48 $core_left] $store_y MX
foreach macro [list $queue $store] {
  block_around $macro $macro_halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macros

# PINS
# Every port is on the south edge, in interface groups from west to east: bucket bus, clock and reset,
# track bus, configuration, then BIST and scan.
set groups [list \
  [port_names bkt_*] \
  [port_names clk rst_n] \
  [port_names trk_*] \
  [port_names cfg_*] \
  [port_names bist_* test_mode scan_*]]
set begin [expr {$die_left + $die_width * 0.08}]
set widths {0.18 0.04 0.30 0.22 0.12}
foreach group $groups width $widths {
  set end [expr {$begin + $die_width * $width}]
  set_io_pin_constraint -pin_names $group -region bottom:[format %.2f $begin]-[format %.2f $end]
  set_io_pin_constraint -pin_names $group -group -order
  set begin $end
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2

save_stage 1_floorplan
report_stage 1_floorplan
