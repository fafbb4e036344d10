source flow/lib/design.tcl
source flow/savu_tf_eco/setup.tcl
source flow/savu_tf_eco/eco_lib.tcl
file mkdir $build/reports $build/parasitics

read_corner_libraries $route_corners
read_db $start_build/$eco_start.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [lock_start_cells]
set start_nets [all_net_pins]


# LOOK-UPS
proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_clear: no cell $name in the start database"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_cell $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_clear: $name/$pin is not connected"
  }
  return $net
}

# An input port's net after its port buffer, or after the delay cell that hold repair put there, which
# the logic reads.
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  error "eco_clear: port $name has no buffer"
}

# CLOCKS
# A new flop takes its clock from the leaf buffer of its domain's tree nearest to a reference flop that
# still drives fewer than the library's 8 loads. Where every leaf under the reference flop's branch is
# full, a new leaf buffer like theirs joins the branch and clocks the new flops.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco_clear: net [$net getName] has no driver"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc clock_flops {reference flops} {
  set leaf [driver_of [pin_net $reference CLK]]
  set branch [[$leaf findITerm A] getNet]
  lassign [[find_cell $reference] getLocation] x y
  set leaves {}
  foreach iterm [$branch getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || [$buffer findITerm X] eq "NULL"} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    lappend leaves [list [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}] [[$buffer findITerm X] getNet]]
  }
  set left $flops
  foreach entry [lsort -integer -index 0 $leaves] {
    set net [lindex $entry 1]
    while {[llength $left] > 0 && [load_count $net] < 8} {
      [[lindex $left 0] findITerm CLK] connect $net
      set left [lrange $left 1 end]
    }
  }
  if {[llength $left] == 0} {
    return
  }
  if {[load_count $branch] >= 8} {
    error "eco_clear: no room in the clock branch [$branch getName] for [llength $left] new flops"
  }
  set name eco_clear_clock_[llength $::new_cells]
  set net [add_net $name]
  $net setSigType CLOCK
  set buffer [add_cell $name [[$leaf getMaster] getName] [list A $branch X $net]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach flop $left {
    [$flop findITerm CLK] connect $net
  }
}

# NEW CELLS
# Each new cell is created unplaced with its pins named as pin net pairs, and goes where the pins that
# it joins lie, for the placer to legalize beside them.
set new_cells {}
proc add_cell {name master connections} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco_clear: cell $name of $master could not be made"
  }
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
  }
  lappend ::new_cells $cell
  return $cell
}

# Nets take a suffix, because a netlist keeps cell and net names in one space.
proc add_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  if {$net eq "NULL"} {
    error "eco_clear: net $name could not be made"
  }
  return $net
}

proc output_net {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco_clear: [$cell getName] drives no net"
}

# Moves a load pin of a start cell onto another net.
proc move_pin {name pin net} {
  set iterm [[find_cell $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Flops of the patched RTL keep the names that its synthesis gives them.
proc add_flop {name reset data} {
  set q [odb::dbNet_create $::block [lindex [split $name $] 0]]
  add_cell $name sg13g2_sdfrbpq_1 [list RESET_B $reset D $data Q $q]
}

# NETS OF THE START DESIGN
set main_reset [pin_net u_cfg_sync.image_armed\$_DFF_PP0_ RESET_B]
set register_sync_reset [pin_net u_cfg_sync.image_request\$_DFFE_PP0P_ RESET_B]
set register_reset [pin_net u_cfg_sync.status_acknowledge\$_DFFE_PP0P_ RESET_B]
set image_armed [pin_net u_cfg_sync.image_armed\$_DFF_PP0_ Q]
set status_enable [pin_net u_cfg_sync.status_enable\$_DFF_PP0_ Q]
set status_request [pin_net u_cfg_sync.status_request\$_DFFE_PP0P_ Q]
set status_acknowledge_sync [pin_net u_cfg_sync.u_status_acknowledge_sync.stage2\$_DFF_PP0_ Q]
set status_request_sync [pin_net u_cfg_sync.u_status_request_sync.stage2\$_DFF_P_ Q]
set status_acknowledge [pin_net u_cfg_sync.status_acknowledge\$_DFFE_PP0P_ Q]
set access [pin_net u_reg_port.access_done\$_DFF_PP0_ D]
set read_bit [pin_net u_reg_port.reg_rdata\[0\]\$_DFFE_PP0P_ D]
set reg_write [port_net reg_write]
set write_bit [port_net reg_wdata\[0\]]
foreach bit {0 1 2 3 4 5 6 7} {
  set address($bit) [port_net reg_addr\[$bit\]]
}

# FLOPS
# Register domain: the pending request, the request and the acknowledge as the snapshot shows it.
# Main domain: the request's synchronizer, the acknowledge and its place in the snapshot.
set tie_high [add_cell eco_clear_tie_high sg13g2_tiehi [list L_HI [add_net eco_clear_tie_high]]]
set high [output_net $tie_high]
set pending_next [add_net eco_clear_pending_next]
set request_next [add_net eco_clear_request_next]
set seen_next [add_net eco_clear_seen_next]
set snapshot_next [add_net eco_clear_snapshot_next]
set pending [add_flop u_cfg_sync.clear_pending\$_DFF_PP0_ $register_sync_reset $pending_next]
set request [add_flop u_cfg_sync.clear_request\$_DFF_PP0_ $register_sync_reset $request_next]
set seen [add_flop u_cfg_sync.clear_seen\$_DFFE_PP0P_ $register_reset $seen_next]
set sync1 [add_flop u_cfg_sync.u_clear_request_sync.stage1\$_DFF_P_ $high [output_net $request]]
set sync2 [add_flop u_cfg_sync.u_clear_request_sync.stage2\$_DFF_P_ $high [output_net $sync1]]
set acknowledge [add_flop u_cfg_sync.clear_acknowledge\$_DFF_PP0_ $main_reset [output_net $sync2]]
set snapshot [add_flop u_cfg_sync.clear_snapshot\$_DFFE_PP_ $high $snapshot_next]
clock_flops u_cfg_sync.image_armed\$_DFF_PP0_ [list $sync1 $sync2 $acknowledge $snapshot]
clock_flops u_cfg_sync.status_acknowledge\$_DFFE_PP0P_ [list $pending $request $seen]

# REGISTER DOMAIN LOGIC
# Address 0x06 decoded from the port, the write's request bit, and the busy flag read at bit 0.
set gate [add_cell eco_clear_address_high sg13g2_nor4_1 [list A $address(7) B $address(6) C $address(5) \
  D $address(4) Y [add_net eco_clear_address_high]]]
set address_high [output_net $gate]
set gate [add_cell eco_clear_address_low sg13g2_nor2_1 [list A $address(3) B $address(0) \
  Y [add_net eco_clear_address_low]]]
set address_low [output_net $gate]
set gate [add_cell eco_clear_address sg13g2_and4_1 [list A $address_high B $address_low C $address(2) \
  D $address(1) X [add_net eco_clear_address]]]
set address_match [output_net $gate]
set gate [add_cell eco_clear_write sg13g2_and4_1 [list A $access B $reg_write C $address_match \
  D $write_bit X [add_net eco_clear_write]]]
set clear_write [output_net $gate]

set gate [add_cell eco_clear_busy sg13g2_or2_1 [list A [output_net $pending] B [output_net $request] \
  X [add_net eco_clear_busy]]]
set busy [output_net $gate]
set gate [add_cell eco_clear_waiting sg13g2_or2_1 [list A [output_net $request] B [output_net $seen] \
  X [add_net eco_clear_waiting]]]
add_cell eco_clear_pending_next sg13g2_a21o_1 [list A1 [output_net $pending] A2 [output_net $gate] \
  B1 $clear_write X $pending_next]
add_cell eco_clear_request_next sg13g2_nor2b_1 [list A [output_net $seen] B_N $busy Y $request_next]
set gate [add_cell eco_clear_capture sg13g2_xor2_1 [list A $status_request_sync B $status_acknowledge \
  X [add_net eco_clear_capture]]]
add_cell eco_clear_seen_next sg13g2_mux2_1 [list A0 [output_net $seen] A1 [output_net $snapshot] \
  S [output_net $gate] X $seen_next]

# The old read data of bit 0 is 0 at address 0x06, so the busy flag is ORed into it.
set gate [add_cell eco_clear_read sg13g2_and3_1 [list A $access B $address_match C $busy \
  X [add_net eco_clear_read]]]
set read_next [add_net eco_clear_read_next]
move_pin u_reg_port.reg_rdata\[0\]\$_DFFE_PP0P_ D $read_next
add_cell eco_clear_read_next sg13g2_or2_1 [list A $read_bit B [output_net $gate] X $read_next]

# MAIN DOMAIN LOGIC
# The snapshot's load enable, as the status snapshot's, and the clear, active low.
set gate [add_cell eco_clear_idle sg13g2_xnor2_1 [list A $status_request B $status_acknowledge_sync \
  Y [add_net eco_clear_idle]]]
set gate [add_cell eco_clear_load sg13g2_and2_1 [list A $status_enable B [output_net $gate] \
  X [add_net eco_clear_load]]]
add_cell eco_clear_snapshot_next sg13g2_mux2_1 [list A0 [output_net $snapshot] A1 [output_net $acknowledge] \
  S [output_net $gate] X $snapshot_next]
set gate [add_cell eco_clear_keep sg13g2_nand3b_1 [list A_N [output_net $acknowledge] B $image_armed \
  C [output_net $sync2] Y [add_net eco_clear_keep]]]
set keep [output_net $gate]

# COUNTERS
# Each counter flop's next state is gated by the clear, which wins over an event in its cycle.
set counters 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_bucket_sorter\.link\\\[([0-5])\\\]\.(drops|overflows|errors)\\\[([0-9]+)\\\]\$} $name -> link kind bit]} {
    continue
  }
  set next [add_net eco_clear_${kind}_${link}_$bit]
  set old [pin_net $name D]
  move_pin $name D $next
  add_cell eco_clear_${kind}_${link}_$bit sg13g2_and2_1 [list A $old B $keep X $next]
  incr counters
}
if {$counters != 288} {
  error "eco_clear: $counters counter flops found, 288 expected"
}

# SCAN
# The main domain's new flops go into u_cfg_sync.image_armed's chain ahead of it, the register
# domain's into u_cfg_sync.status_acknowledge's chain ahead of it. Both chains stay under 800 flops.
proc stitch_before {flop cells} {
  set scan_enable [pin_net $flop SCE]
  set feed [pin_net $flop SCD]
  foreach cell $cells {
    [$cell findITerm SCE] connect $scan_enable
    [$cell findITerm SCD] connect $feed
    set feed [output_net $cell]
  }
  move_pin $flop SCD $feed
}
stitch_before u_cfg_sync.image_armed\$_DFF_PP0_ [list $sync1 $sync2 $acknowledge $snapshot]
stitch_before u_cfg_sync.status_acknowledge\$_DFFE_PP0P_ [list $pending $request $seen]

keep_start_objects $start_cells $start_nets

# PLACEMENT
# Each new cell starts at the mean of the pins it joins, start cells' pins first, and the placer then
# puts it into free sites nearby.
proc pin_centre {cell} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell || ![$inst isPlaced]} continue
      lassign [$other getAvgXY] found x y
      if {$found} {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Cells that join only new cells are placed after those, so a few passes place them all.
set unplaced {}
foreach cell $new_cells {
  if {![$cell isPlaced]} {
    lappend unplaced $cell
  }
}
for {set pass 0} {$pass < 6 && [llength $unplaced] > 0} {incr pass} {
  set left {}
  foreach cell $unplaced {
    set centre [pin_centre $cell]
    if {$centre eq ""} {
      lappend left $cell
      continue
    }
    $cell setLocation {*}$centre
    $cell setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "eco_clear: [llength $unplaced] new cells have no placed neighbour, first [[lindex $unplaced 0] getName]"
}
detailed_placement
check_placement -verbose

route_layers
global_route -start_incremental
route_changes 11_eco_clear_logic $start_nets

# REPAIR
# On the extracted wires: the clear's enable reaches 288 counter flops and needs a buffer tree, and the
# new paths get setup and hold repair with the stage's own margins. No cell moves and none is sized
# down, so that the start cells stay as they are.
extract_routed $build/parasitics/11_eco_clear_logic $route_corners
report_corners eco_clear_logic $route_corners
set before [all_net_pins]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_clear_setup_margin -skip_cell_moves -skip_size_down
# The hold repair pads only the ends that miss its margin, since the router's own padding of every
# narrow end would buffer start nets all over the die (339 buffers in a trial).
repair_timing -hold -hold_margin $eco_clear_hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
route_changes 11_eco_clear_repair $before

check_start_cells $start_cells 11_eco_clear
puts "eco_clear: [llength [changed_nets $start_nets]] nets rerouted"
release_start_objects
check_placement -verbose

save_stage 11_eco_clear
extract_routed $build/parasitics/11_eco_clear $route_corners
report_stage 11_eco_clear
report_corners 11_eco_clear $route_corners
