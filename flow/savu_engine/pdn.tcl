source flow/lib/design.tcl
source flow/savu_engine/setup.tcl

open_stage 2_scan

# SUPPLY NETS
# VDDARRAY of the SRAMs is tied to VDD, since the block has one supply pair.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails reach Metal5 through thin Metal4 straps. Metal5 runs east to west over the whole core, also over
# the SRAMs' Metal4 supply pins, and the TopMetal1 straps above are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.8 -pitch $metal4_pitch -offset [expr {$metal4_pitch / 2}]
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch $metal5_pitch -offset [expr {$metal5_pitch / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $top_metal1_pitch -offset [expr {$top_metal1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
define_pdn_grid -name sram -macro -cells $kit_macros -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch $sram_metal5_pitch -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
