set level savu_engine
set build build/$level
set kit_macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_views {}

set_thread_count 4

# FLOORPLAN
set utilization 0.52
# Scan, repair and the clock tree grow the synthesized cells by about this share.
set growth 0.12
# Core height over width, so that two engines and their channel fit beside the top's keep-out.
set aspect 0.696
set core_margin 8.0
set macro_halo 6.0
# Pin channel shared by the bucket queue and the candidate store.
set macro_channel 50.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set signal_layers Metal2-Metal5

# POWER GRID
set metal4_pitch 60.0
set metal5_pitch 40.0
set top_metal1_pitch 60.0
set sram_metal5_pitch 20.0

# SCAN
# Clock, scan input and output port names, first and last chain; a negative chain counts from the end.
set scan_domains {clk scan_in scan_out 0 -1}
set chain_length 800
set scan_band 40.0

# PLACEMENT
set place_density 0.60
set slew_margin 10
set cap_margin 10
set setup_margin 0.0

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_max_skew 0.15
# Hold into the SRAMs needs more than the cells alone.
set hold_margin 0.1
