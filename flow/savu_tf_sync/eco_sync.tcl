source flow/lib/design.tcl
source flow/savu_tf_sync/setup.tcl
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
    error "eco_sync: no cell $name in the start database"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_cell $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_sync: $name/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco_sync: net [$net getName] has no driver"
}

proc output_net {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco_sync: [$cell getName] drives no net"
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

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# The net that a buffer tree starts from: its driver is the first cell that is not a repeater.
proc tree_root {net} {
  while {[is_repeater [set driver [driver_of $net]]]} {
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# The first cell that drives a net through repeaters, or nothing where the chain starts at a port.
proc source_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# NEW CELLS
set new_cells {}
proc add_cell {name master connections} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco_sync: cell $name of $master could not be made"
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
    error "eco_sync: net $name could not be made"
  }
  return $net
}

# Flops of the patched RTL keep the names that its synthesis gives them.
proc add_flop {name reset data} {
  set q [odb::dbNet_create $::block [lindex [split $name $] 0]]
  add_cell $name sg13g2_sdfrbpq_1 [list RESET_B $reset D $data Q $q]
}

# CLOCKS
# As in release 1.2: a new flop takes the nearest leaf of its domain's tree under a reference flop's
# branch that drives fewer than 8 loads, or a new leaf buffer like theirs on that branch.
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
    error "eco_sync: no room in the clock branch [$branch getName] for [llength $left] new flops"
  }
  set name eco_sync_clock_[llength $::new_cells]
  set net [add_net $name]
  $net setSigType CLOCK
  set buffer [add_cell $name [[$leaf getMaster] getName] [list A $branch X $net]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach flop $left {
    [$flop findITerm CLK] connect $net
  }
}

# RESET TREES
# The loads of a reset tree whose cells match one of the patterns go to another reset net. A repeater
# whose loads all match moves with its whole subtree, so that the tree's repeaters keep serving the
# same flops; the other matching loads move one pin at a time. Returns the count of flop pins moved.
proc tree_loads {net patterns} {
  set matched 0
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lassign [tree_loads [[$inst findITerm X] getNet] $patterns] a b
      incr matched $a
      incr other $b
    } elseif {[matches [$inst getName] $patterns]} {
      incr matched
    } else {
      incr other
    }
  }
  list $matched $other
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc move_tree_loads {net patterns target} {
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lassign [tree_loads [[$inst findITerm X] getNet] $patterns] matched other
      if {$matched == 0} continue
      if {$other == 0} {
        move_pin $iterm $target
        incr moved $matched
      } else {
        incr moved [move_tree_loads [[$inst findITerm X] getNet] $patterns $target]
      }
    } elseif {[matches [$inst getName] $patterns]} {
      move_pin $iterm $target
      incr moved
    }
  }
  return $moved
}

proc move_resets {reference patterns target count} {
  set root [tree_root [pin_net $reference RESET_B]]
  set moved [move_tree_loads $root $patterns $target]
  if {$moved != $count} {
    error "eco_sync: $moved reset pins moved from [$root getName], $count expected"
  }
  puts "eco_sync: $moved reset pins moved from [$root getName] to [$target getName]"
}

# NETS OF THE START DESIGN
# The register reset's tree starts at its test-mode mux, whose select is test_mode or its complement:
# the input that the synchronizer drives, directly or through repair buffers, tells which. The main
# reset is taken from the leaf of its tree at the image request's synchronizer, beside the new flops.
set register_reset_root [tree_root [pin_net u_cfg_sync.status_acknowledge\$_DFFE_PP0P_ RESET_B]]
set reset_mux [driver_of $register_reset_root]
set test_select [[$reset_mux findITerm S] getNet]
set register_sync_flop [find_cell u_rst_sync_reg.stage2\$_DFF_PN0_]
if {[source_of [[$reset_mux findITerm A0] getNet]] eq $register_sync_flop} {
  set synchronized_input A0
  set pin_input A1
} elseif {[source_of [[$reset_mux findITerm A1] getNet]] eq $register_sync_flop} {
  set synchronized_input A1
  set pin_input A0
} else {
  error "eco_sync: [$reset_mux getName] does not select u_rst_sync_reg.stage2"
}
set main_reset [pin_net u_cfg_sync.u_image_request_sync.stage1\$_DFF_PP0_ RESET_B]
set main_sync_reset [pin_net u_cfg_sync.image_armed\$_DFF_PP0_ RESET_B]
set register_sync_reset [pin_net u_cfg_sync.image_fresh\$_DFFE_PP1P_ RESET_B]
set pending_next [pin_net u_cfg_sync.clear_pending\$_DFF_PP0_ D]
# The image's start, active low, which the held image, its toggle and image_fresh take.
set start_low [[[find_cell u_cfg_sync.image_fresh\$_DFFE_PP1P_] findITerm D] getNet]
set start_low [[[driver_of $start_low] findITerm B] getNet]
set start_low [[[driver_of $start_low] findITerm A] getNet]
if {[[[driver_of $start_low] getMaster] getName] ne "sg13g2_o21ai_1"} {
  error "eco_sync: [$start_low getName] is not the image's start"
}

# MAIN RESET IN THE REGISTER DOMAIN
# Two reg_clk flops after the main reset, and the main reset itself in test mode.
set tie_high [add_cell eco_sync_tie_high sg13g2_tiehi [list L_HI [add_net eco_sync_tie_high]]]
set high [output_net $tie_high]
set sync1 [add_flop u_srst_main_reg.stage1\$_DFF_P_ $high $main_reset]
set sync2 [add_flop u_srst_main_reg.stage2\$_DFF_P_ $high [output_net $sync1]]
set main_register_reset [add_net eco_sync_main_reset]
add_cell eco_sync_main_reset sg13g2_mux2_1 [list $synchronized_input [output_net $sync2] $pin_input $main_reset \
  S $test_select X $main_register_reset]
clock_flops u_cfg_sync.status_acknowledge\$_DFFE_PP0P_ [list $sync1 $sync2]

# RESETS OF THE CROSSINGS
# The captured status word, its acknowledge and the image's synchronizers into the register domain
# leave the register reset's tree; the held image and its toggle leave the synchronous register reset's.
# Both go to the main reset in the register domain. The main domain's synchronizers of the image
# request and the status acknowledge go to the main domain's synchronous reset.
move_resets u_cfg_sync.status_acknowledge\$_DFFE_PP0P_ \
  [list u_cfg_sync.status_reg* u_cfg_sync.status_acknowledge* u_cfg_sync.u_image_acknowledge_sync.* \
  u_cfg_sync.u_image_ask_sync.*] $main_register_reset 313
move_resets u_cfg_sync.image_request\$_DFFE_PP0P_ [list u_cfg_sync.image_hold* u_cfg_sync.image_request*] \
  $main_register_reset 58
move_resets u_cfg_sync.u_image_request_sync.stage1\$_DFF_PP0_ \
  [list u_cfg_sync.u_image_request_sync.* u_cfg_sync.u_status_acknowledge_sync.*] $main_sync_reset 4

# IMAGE START
# No transfer starts while either reset holds the register side.
set start_gated [add_net eco_sync_start]
set loads {}
foreach iterm [$start_low getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  move_pin $iterm $start_gated
}
add_cell eco_sync_start sg13g2_nand3b_1 [list A_N $start_low B $register_sync_reset C $main_register_reset \
  Y $start_gated]

# CLEAR REQUEST
# The main reset serves every request pending while it lasts.
set pending_gated [add_net eco_sync_pending]
move_pin [[find_cell u_cfg_sync.clear_pending\$_DFF_PP0_] findITerm D] $pending_gated
add_cell eco_sync_pending sg13g2_and2_1 [list A $pending_next B $main_register_reset X $pending_gated]

# SCAN
# The new flops join the register domain's chain ahead of u_cfg_sync.status_acknowledge.
proc stitch_before {flop cells} {
  set scan_enable [pin_net $flop SCE]
  set feed [pin_net $flop SCD]
  foreach cell $cells {
    [$cell findITerm SCE] connect $scan_enable
    [$cell findITerm SCD] connect $feed
    set feed [output_net $cell]
  }
  move_pin [[find_cell $flop] findITerm SCD] $feed
}
stitch_before u_cfg_sync.status_acknowledge\$_DFFE_PP0P_ [list $sync1 $sync2]

keep_start_objects $start_cells $start_nets

# PLACEMENT
# Each new cell starts at the mean of the placed pins it joins, and the placer then puts it into free
# sites nearby.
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
  error "eco_sync: [llength $unplaced] new cells have no placed neighbour, first [[lindex $unplaced 0] getName]"
}
detailed_placement
check_placement -verbose

route_layers
global_route -start_incremental
route_changes 11_eco_sync_logic $start_nets

# REPAIR
# On the extracted wires: the main reset in the register domain now drives the moved subtrees and pins,
# and the new paths get setup and hold repair with the stage's own margins. No start cell moves and
# none is sized down.
extract_routed $build/parasitics/11_eco_sync_logic $route_corners
report_corners eco_sync_logic $route_corners
set before [all_net_pins]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_sync_setup_margin -skip_cell_moves -skip_size_down
repair_timing -hold -hold_margin $eco_sync_hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
route_changes 11_eco_sync_repair $before

check_start_cells $start_cells 11_eco_sync
puts "eco_sync: [llength [changed_nets $start_nets]] nets rerouted"
release_start_objects
check_placement -verbose

save_stage 11_eco_sync
extract_routed $build/parasitics/11_eco_sync $route_corners
report_stage 11_eco_sync
report_corners 11_eco_sync $route_corners
