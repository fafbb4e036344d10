set level savu_tf
set build build/$level
set kit_macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set block_views [list savu_engine [file join [file dirname $build] savu_engine savu_engine.lef]]

set_thread_count 4

# FLOORPLAN
set utilization 0.52
# Placement's repair grows the synthesized cells, counted with their scan twins, by about this share:
# 676,439 um2 placed against 611,213 um2 planned (10.7%) in the first run on the outline sized for 52%.
# The tree, hold buffers and diodes add about 4% more by the routed design, which the check's band
# above the target holds.
set growth 0.112
set die_aspect 1.5
set core_margin 10.0
set engine_channel 40.0
set macro_halo 6.0
# Space between the spine's two rows of memories, which face each other with their edges away from
# the pins. There the memories draw NWell and Metal4 up to their boundary and Metal2 within 0.03 um
# of it, so rows that abut break the kit's NWell and Metal2 spacing (rules NW.b and M2.b). The seam is
# the fewest horizontal track steps (5 x 0.42 um) that clear the NWell spacing between nets (1.8 um,
# rule NW.b1), which clears every metal spacing too; both rows' halos cover it, and the floorplan
# blocks it on the memories' own layers.
set spine_seam 2.10
# Part of the seam by which the north row moves up from the spine's middle; the south row moves down by
# the rest. The south channel is the more crowded: a seam of one row height taken from it left the
# first global route 27 gcell edges short of tracks (43 with the seam blocked), taken from the north
# channel 1 with the seam blocked, and this seam from the north channel none (runs/30_spine_seam.rst).
set spine_seam_north 2.10
set read_strip 15.0
# The legalizer keeps every other cell out of a region, so the repeater strips are only as deep as their
# registers need, and the channels stay free for the logic.
set repeater_strip 30.0
set keep_out_width_share 0.2
set keep_out_height_share [expr {1.0 / 3}]
# Spare width of the spine shared out between its gaps from west to east. The middle gap is the widest,
# for the logic that serves both rows, and the last gap and the east end carry the track FIFO to its port.
set spine_gap_shares {0.07 0.06 0.52 0.175 0.175}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set signal_layers Metal2-TopMetal1
set row_track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set site_width 0.48
set track_step_y 0.42

# Cells kept at each engine's pin edge (%d is the engine): its repeater registers, which carry the
# lane and track buses across the channel, and their reset pipeline.
set engine_region_cells {u_repeat_eng%d.* u_repeat_eng%d_bist.* u_reset_repeat_eng%d.*}

# ABSTRACT
# The band along the pin edges covers the block's metal that jogs beside its pins, up to 1.0 um
# inside the die edge, and its spacing. It obstructs the pins' layers.
set abstract_pin_band 1.5
set abstract_band_layers {Metal3 Metal4}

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
# The channels carry the spine's long wires. Placed for wire length alone, their logic left the first
# global route with a gcell edge short of tracks at the south channel's mouth by u_engine2, so the placer
# makes room where its routes run over (runs/23_route_gate.rst).
set place_routability 1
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

# WIRE ESTIMATES
# The platform prices Metal5 at 0.086 fF/um, but the spine's long buses on Metal5 extract at 0.192 fF/um
# among their neighbours (scripts/fit_layer_rc.py on the routed top of runs/17_top_52.rst), so global
# route foresaw under half their load and detailed routing lost 2.5 ns on two such wires. Metal5 takes
# the fitted capacitance and TopMetal1 both fitted values (kohm/um, pF/um). The other layers keep the
# platform's values, whose resistance lies above the fit and keeps estimates on the safe side.
set layer_rc {Metal5 6.84e-04 1.92e-04 TopMetal1 2.1e-05 1.39e-04}

# GLOBAL ROUTE
# Share of each layer's tracks held back from the global router, most on the crowded Metal2.
# Metal3 and Metal5 carry every east-west wire of the spine, which only its channels and the Metal5 over
# the memories can take, so these keep less in reserve than in the engine.
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.1 TopMetal1 0.1}
# Rounds that the global router may spend removing overflow, where its own limit is 50 with an early end.
# With 50, the first route of the layout in runs/21_top_closure.rst stopped at 1 edge short while its
# overflow still fell; given 100, the same route reached none at round 52.
set route_congestion_rounds 100
# Rounds of repair at global route. After one, the re-routed estimate still missed by 0.39 ns on nets
# that cross the spine round the track FIFO, and detailed routing landed 0.87 ns better than global route;
# a second round met timing, and detailed routing then landed within 0.02 ns (runs/23_route_gate.rst).
set route_repair_rounds 3
set route_corners {slow_1p08V_125C fast_1p32V_m40C}
set antenna_diode sg13g2_antennanp
# The top's long wires came out of detailed routing with 336 antenna faults at a margin of 10.
set antenna_margin 30

# ECO
# Setup margin on extracted wires at the slow corner, so that sign-off's own extraction keeps slack.
set eco_setup_margin 0.1
# Buffer that drives a macro input which the repair left over its slew limit.
set eco_macro_buffer sg13g2_buf_4
# Repair rounds on fresh extraction, while either routed corner still misses setup or hold.
set eco_rounds 3

# FILL
set fill_input 11_eco_shift
# Plain fill cells only, because the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SHIFT MODE
# The main tree's mux, the muxes whose trees are delayed to it in shift mode, and their scan_clk input.
set shift_main_mux u_clk_mux_main.u_mux
set shift_balanced_muxes {u_clk_mux_reg.u_mux}
set shift_test_pin A1
# Delay cells, coarse to fine, each with a first guess of its step at the slow corner in ns.
set shift_delay_cells {sg13g2_dlygate4sd3_1 0.6 sg13g2_buf_2 0.12}
set shift_max_delay_cells 40
# The reset pin reaches every register through the pipelines' bypass in shift mode, on the longest wires
# of the die, which the routed parasitics lengthen.
set shift_setup_margin 0.5
# Hold margin of the shift mode's repair on the routed wires. The flow's extraction reads fast hold below
# sign-off's (+0.136 against +0.226 ns in the functional mode of the same layout), so a small margin
# keeps the repair to the paths that sign-off can find short.
set shift_eco_hold_margin 0.05
# Setup margin of the same session's repair, in which only the reset paths come near their bounds.
set shift_eco_setup_margin 0.1
