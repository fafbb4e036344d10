source flow/lib/design.tcl
source flow/savu_tf_sync/setup.tcl
source flow/savu_tf_eco/eco_lib.tcl

# SHIFT MODE ON THE ROUTED WIRES
# In shift mode every flop runs on scan_clk, so the paths between the two domains' trees and the new
# flops' scan links are checked for hold under the shift constraints, as release 1.2's shift session
# does, and only the ends that miss the margin are padded.
read_corner_libraries $route_corners
read_db $build/11_eco_sync.odb
set ::clock_tree_built 1
read_constraints shift
read_sdc constraints/savu_tf/shift_engine_reset.sdc
set block [ord::get_db_block]
set start_cells [lock_start_cells]
set start_nets [all_net_pins]
# The nets of the ECO's cells stay open to the repair, every other net is kept.
set eco_cells [dict create]
set listing [open $build/reports/11_eco_sync_added.txt]
while {[gets $listing line] >= 0} {
  dict set eco_cells [lindex $line 0] 1
}
close $listing
set open_nets [dict create]
foreach name [dict keys $eco_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set open_nets [[$iterm getNet] getName] 1
    }
  }
}
keep_start_objects $start_cells [dict remove $start_nets {*}[dict keys $open_nets]]
extract_routed $build/parasitics/11_eco_sync_shift_before $route_corners
report_corners 11_eco_sync_shift_before $route_corners

# REPAIR
route_layers
global_route -start_incremental
repair_timing -hold -hold_margin $shift_eco_hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
route_changes 11_eco_sync_shift $start_nets

check_start_cells $start_cells 11_eco_sync_shift
release_start_objects
check_placement -verbose

save_stage 11_eco_sync_shift
extract_routed $build/parasitics/11_eco_sync_shift $route_corners
report_stage 11_eco_sync_shift
report_corners 11_eco_sync_shift $route_corners
