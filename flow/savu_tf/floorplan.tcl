source flow/lib/design.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/savu_tf/setup.tcl

# Spine memories from west to east: three hit bins, then one half of the track FIFO.
proc spine_row {side} {
  set bins [find_macros_named *bin*]
  set halves [find_macros_named *fifo*]
  if {[llength $bins] != 6 || [llength $halves] != 2} {
    error "floorplan: expected six bins and two track FIFO halves"
  }
  if {$side eq "north"} {
    return [concat [lrange $bins 0 2] [lindex $halves 0]]
  }
  concat [lrange $bins 3 5] [lindex $halves 1]
}

# Core less the engines and the keep-out, for a die of the given size.
proc placeable_area {width height} {
  global core_margin engine_area keep_out_width_share keep_out_height_share
  set core [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
  set keep_out [expr {($width * $keep_out_width_share - $core_margin) * ($height * $keep_out_height_share - $core_margin)}]
  expr {$core - $engine_area - $keep_out}
}

read_libraries slow_1p08V_125C
read_verilog $build/synth.v
link_design savu_tf
read_constraints func

# OUTLINE
# The die is a 3:2 rectangle, wide enough for two engines, their channel and the keep-out, and sized by
# bisection so that its placeable area holds the grown cells and the spine's memories at the target
# utilization, where the earlier growth steps overshot it by up to 7%.
set engines [find_macros savu_engine]
set memories [find_macros RM_IHPSG13_*]
if {[llength $engines] != 4} {
  error "floorplan: expected four engines, found [llength $engines]"
}
lassign [macro_size [lindex $engines 0]] engine_width engine_height
lassign [macro_size [lindex $memories 0]] memory_width memory_height
set cell_area [planned_cell_area $growth]
set memory_area [expr {[llength $memories] * $memory_width * $memory_height}]
set engine_area [expr {4 * $engine_width * $engine_height}]
set needed [expr {($cell_area + $memory_area) / $utilization}]
set least_width [expr {(2 * $engine_width + $engine_channel + $core_margin) / (1.0 - $keep_out_width_share) + $core_margin}]
set least_height [expr {2 * $engine_height + 2 * $memory_height + $spine_seam + 2 * $core_margin + 100.0}]
set die_width [tcl::mathfunc::max $least_width [expr {$least_height * $die_aspect}]]
set low $die_width
set high [expr {2.0 * $die_width}]
if {[placeable_area $low [expr {$low / $die_aspect}]] < $needed} {
  for {set step 0} {$step < 60} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {[placeable_area $middle [expr {$middle / $die_aspect}]] < $needed} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set die_width $high
}
set rows [expr {round(($die_width / $die_aspect - 2 * $core_margin) / 3.78)}]
set sites [expr {round(($die_width - 2 * $core_margin) / 0.48)}]
initialize_floorplan -site CoreSite -rows $rows -sites $sites -core_space $core_margin
lassign [core_box] core_left core_bottom core_right core_top
lassign [die_box] die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
puts "floorplan: cells [format %.0f $cell_area] um2 planned, macros [format %.0f $memory_area] um2, die [format %.2f $die_width] x [format %.2f $die_height] um"
make_row_tracks $row_track_layers $site_width $track_step_y
set_routing_layers -signal $signal_layers

# KEEP-OUT
# The northeast corner is left to the chip's process and temperature monitor on every layer.
# Its edges are rounded outward, the west one to the site grid, since straps cut at an edge off the
# manufacturing grid end off it too. The south edge stays clear of the rail on the top row below.
set keep_out_left [snap_down [expr {$die_right - $die_width * $keep_out_width_share}] 0.48 $core_left]
set keep_out_bottom [snap_down [expr {$die_top - $die_height * $keep_out_height_share}] 0.01]
set keep_out [list $keep_out_left $keep_out_bottom $die_right $die_top]
block_area $keep_out
foreach layer [routing_layers] {
  block_layer $layer $keep_out
}

# ENGINES
# The upper engines keep their pins on the south edge and the lower ones are mirrored to face north,
# so that all four meet the spine. Engine 1 stands against the keep-out.
set upper_y [snap_down [expr {$core_top - $engine_height}] 3.78 $core_bottom]
set lower_y $core_bottom
set right_x [snap_down [expr {$keep_out_left - $engine_width}] 0.48 $core_left]
set left_x [snap_down [expr {$right_x - $engine_channel - $engine_width}] 0.48 $core_left]
if {$left_x < $core_left} {
  error "floorplan: the engines do not fit beside the keep-out"
}
foreach engine $engines x [list $left_x $right_x $left_x $right_x] y [list $upper_y $upper_y $lower_y $lower_y] orientation {R0 R0 MX MX} {
  place_fixed_macro $engine $x $y $orientation
  block_around $engine 0.0
}

# The channels between the engines stay plain. Legalization otherwise pushed cells from a full spine
# up these channels, a millimetre from their nets.
foreach y [list $upper_y $lower_y] {
  block_area [list [expr {$left_x + $engine_width}] $y $right_x [expr {$y + $engine_height}]]
}

# SPINE
# Two rows of memories back to back in the middle, a seam apart: the north row flipped with its pins up,
# the south row with its pins down, each facing a logic channel along the engines' pin edges.
set spine_bottom [expr {$lower_y + $engine_height}]
set spine_top $upper_y
set middle_y [snap [expr {($spine_bottom + $spine_top) / 2}] 3.78 $core_bottom]
set north_row [spine_row north]
set south_row [spine_row south]
set north_y [expr {$middle_y + $spine_seam_north}]
set south_y [expr {$north_y - $spine_seam - $memory_height}]
set spare [expr {$core_right - $core_left - 4 * $memory_width}]
set x $core_left
foreach north $north_row south $south_row share [lrange $spine_gap_shares 0 3] {
  set x [snap [expr {$x + $share * $spare}] 0.48 $core_left]
  place_fixed_macro $north $x $north_y MX
  place_fixed_macro $south $x $south_y R0
  # The seam takes no wire on the memories' own layers, as abutted rows left none.
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    block_layer [[ord::get_db_tech] findLayer $layer] [list $x [expr {$south_y + $memory_height}] [expr {$x + $memory_width}] $north_y]
  }
  set x [expr {$x + $memory_width}]
}
foreach memory $memories {
  block_around $memory $macro_halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macros
puts "floorplan: [keep_read_registers $memories $macro_halo $read_strip] read registers kept at the SRAM pins"

# ENGINE REGIONS
# Repeater registers stay in a strip along their engine's pin edge.
foreach engine $engines k {0 1 2 3} {
  set box [$engine getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {$k < 2} {
    set strip [list $left [expr {$spine_top - $repeater_strip}] $right $spine_top]
  } else {
    set strip [list $left $spine_bottom $right [expr {$spine_bottom + $repeater_strip}]]
  }
  set patterns [lmap pattern $engine_region_cells { format $pattern $k }]
  set count [keep_in_region engine_$k $strip $patterns]
  puts "floorplan: $count cells kept at engine $k"
}

# PINS
# Hit links 0 to 2 enter the north channel from the west and 3 to 5 the south channel, the track link
# leaves east under the keep-out, and the register, test and scan pins stand in the southeast bay.
# The links' pins face their channel and the strip beside the engine, never the spine's memories: a
# pin beside u_bin0 had to climb the narrow first gap to its channel.
set north_links [port_names hit0_* hit1_* hit2_*]
set south_links [port_names hit3_* hit4_* hit5_*]
set north_channel_bottom [expr {$north_y + $memory_height + $macro_halo}]
set south_channel_top [expr {$south_y - $macro_halo}]
set_io_pin_constraint -pin_names $north_links -region left:[format %.2f $north_channel_bottom]-[format %.2f [expr {$spine_top + 150}]]
set_io_pin_constraint -pin_names $south_links -region left:[format %.2f [expr {$spine_bottom - 150}]]-[format %.2f $south_channel_top]
set_io_pin_constraint -pin_names [port_names trk_*] -region right:[format %.2f $spine_bottom]-[format %.2f [expr {$keep_out_bottom - 20}]]
set bay_left [expr {$right_x + $engine_width + 20}]
set south_pins [port_names clk rst_n reg_* scan_* test_mode bist_*]
set_io_pin_constraint -pin_names $south_pins -region bottom:[format %.2f $bay_left]-[format %.2f [expr {$die_right - 20}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2

# CLOCK MUXES
# The muxes that hand each domain's tree to scan_clk belong to the clock network. Repairs neither clone
# nor resize them, so that each tree keeps one root, which the shift stage delays as a whole.
foreach name [concat [list $shift_main_mux] $shift_balanced_muxes] {
  set_dont_touch [get_cells $name]
}

save_stage 1_floorplan
report_stage 1_floorplan
