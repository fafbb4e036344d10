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
set row_track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set site_width 0.48
set track_step_y 0.42

# ABSTRACT
# The band along the pin edges covers the block's metal that jogs beside its pins, up to 1.0 um
# inside the die edge, and its spacing. It obstructs the pins' layers.
set abstract_pin_band 1.5
set abstract_band_layers {Metal4}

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
# The engine's global route has no edge short when placed for wire length and timing alone.
set place_routability 0
set port_buffer sg13g2_buf_2
# Inputs that functional mode holds by case analysis and another mode switches.
set mode_inputs {bist_en}
set slew_margin 10
set cap_margin 10
set setup_margin 0.0

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_max_skew 0.15
# Hold into the SRAMs needs more than the cells alone.
set hold_margin 0.1

# WIRE ESTIMATES
# The platform's layer values: the engine's detailed route lands within 0.16 ns of its global route.
set layer_rc {}

# GLOBAL ROUTE
# Share of each layer's tracks held back from the global router. Metal2 is crowded by the cells' pins
# and slows the detailed router most, so it gets the largest share.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# The global router's own limit on rounds, with its early end.
set route_congestion_rounds 0
# One round of repair at global route: the engine's detailed route lands within 0.16 ns of it.
set route_repair_rounds 1
set route_corners {slow_1p08V_125C fast_1p32V_m40C}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# ECO
# Setup margin on extracted wires at the slow corner, so that sign-off's own extraction keeps slack.
set eco_setup_margin 0.1

# FILL
set fill_input 11_eco
# Plain fill cells only, because the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
