set level savu_tf
set build build/$level
set kit_macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set block_views [list savu_engine [file join [file dirname $build] savu_engine savu_engine.lef]]

set_thread_count 4

# FLOORPLAN
set utilization 0.52
# Scan, repair and the clock tree grow the synthesized cells by about this share. Placement alone
# added 32 to 42% in three runs, mostly buffers and sizes on the long buses and ties at the memories.
set growth 0.38
set die_aspect 1.5
set core_margin 10.0
set engine_channel 40.0
set macro_halo 6.0
set read_strip 15.0
set keep_out_width_share 0.2
set keep_out_height_share [expr {1.0 / 3}]
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set signal_layers Metal2-TopMetal1
set row_track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set site_width 0.48
set track_step_y 0.42

# Cells kept at each engine's pin edge (%d is the engine): the output registers of its dispatcher lane
# and its repeater registers. The lanes' read control shares the bins' arbiter, so it stays central.
set engine_region_cells {u_dispatcher.lane?%d?.out_* u_repeat_eng%d.* u_repeat_eng%d_bist.*}

# POWER GRID
set metal4_pitch 60.0
set metal5_pitch 40.0
set top_metal1_pitch 60.0
set top_metal2_pitch 60.0
set sram_metal5_pitch 20.0

# SCAN
# Clock, scan input and output port names, first and last chain; a negative chain counts from the
# end, so the register domain keeps the last pair of ports and the main domain all the others.
set scan_domains {
  clk scan_in_top scan_out_top 0 -2
  reg_clk scan_in_top scan_out_top -1 -1
}
set chain_length 800
set scan_band 60.0

# PLACEMENT
set place_density 0.60
set port_buffer sg13g2_buf_2
# Inputs that functional mode holds by case analysis and another mode switches: none at the top.
set mode_inputs {}
set slew_margin 10
set cap_margin 10
set setup_margin 0.0

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_max_skew 0.15
# Hold into the SRAMs needs more than the cells alone.
set hold_margin 0.1

# GLOBAL ROUTE
# Share of each layer's tracks held back from the global router, most on the crowded Metal2.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set route_corners {slow_1p08V_125C fast_1p32V_m40C}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
