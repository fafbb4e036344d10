source flow/lib/design.tcl
source flow/savu_tf/setup.tcl

open_clocked_stage 10_route $route_corners

# EXTRACTED TIMING
# Slew, setup and hold are repaired once more on the routed wires, with the slow corner's maximum
# capacitance, which the estimates of the earlier stages leave out.
file mkdir $build/parasitics
extract_routed $build/parasitics/11_eco_before $route_corners
report_corners 11_eco_before $route_corners

# SLEW
# Pins over their slew limit at any loaded corner, from the timer's own report of violators.
proc slew_violators {} {
  set file $::build/reports/11_eco_slew.rpt
  report_check_types -max_slew -violators > $file
  set source [open $file]
  set section ""
  set pins {}
  while {[gets $source line] >= 0} {
    if {[regexp {^max slew} $line]} {
      set section slew
    } elseif {[regexp {^max } $line]} {
      set section ""
    } elseif {$section eq "slew" && [regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $source
  return $pins
}

# The repair can leave a long wire into an SRAM's input over the macro's slew limit, where it finds
# no room for a buffer along the wire (an address pin of u_bin3's SRAM, 0.69 ns against 0.60 ns at
# the slow corner, in the same run). A buffer then goes in before each such pin, and the placer
# legalizes it beside the pin.
proc buffer_macro_inputs {pins cell} {
  set block [ord::get_db_block]
  set count 0
  foreach name $pins {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    incr count
    insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin $iterm] \
      -buffer_name eco_macro_buffer_$count -net_name eco_macro_net_$count
    # The new buffer drives the pin's new net; the tool may add a number to the names given.
    set buffer ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set buffer [$driver getInst]
      }
    }
    if {$buffer eq ""} {
      error "eco: no buffer drives $name after the insertion"
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  return $count
}

# The repair can give up on a net, as it did on a long net into two repeater registers and on an
# SRAM's address in a run whose abstract had its keep-outs misplaced. A diode then goes beside each
# gate that the check still reports, the placer legalizes it nearby, and the router joins it.
proc failing_antenna_pins {report} {
  set block [ord::get_db_block]
  set source [open $report]
  set net_name ""
  set pin_name ""
  set failing {}
  while {[gets $source line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[string match "*VIOLATED*" $line] && $pin_name ne ""} {
      dict set failing $net_name [string map {\\ ""} $pin_name] 1
    }
  }
  close $source
  set iterms {}
  dict for {net_name pins} $failing {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: antenna report names net $net_name, which the database does not hold"
    }
    foreach iterm [$net getITerms] {
      set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $pins $name]} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}


# ROUNDS
# A round repairs on the extracted wires, routes the changes and repairs antennas. The router can
# lengthen a repaired net again, so rounds repeat on fresh extraction while either corner misses
# setup or hold, at most eco_rounds times.
proc eco_round {round} {
  global build slew_margin cap_margin eco_macro_buffer eco_setup_margin hold_margin signal_layers
  global antenna_diode antenna_margin route_corners
  # REPAIR
  route_layers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  puts "eco: [buffer_macro_inputs [slew_violators] $eco_macro_buffer] buffers put before macro inputs over their slew limit"
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/11_eco_congestion.rpt
  check_placement -verbose

  # ROUTE AGAIN
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $build/reports/11_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

  # ANTENNAS
  # The top's long wires break antenna rules again once they are routed in detail, so diodes go in on the
  # detailed routes and the router runs once more to join them.
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc $build/reports/11_eco_antenna_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set antenna_faults [check_antennas -report_file $build/reports/11_eco_antenna_check.rpt]

  if {$antenna_faults > 0} {
    set pins [failing_antenna_pins $build/reports/11_eco_antenna_check.rpt]
    if {[llength $pins] == 0} {
      error "eco: $antenna_faults nets fail the antenna check, but no failing pin was read from its report"
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_diode]
    # Timing follows placement estimates from here until the final extraction, since the extracted
    # parasitics hold none of the new diodes' wires.
    global_route -start_incremental
    estimate_parasitics -placement
    foreach iterm $pins {
      set net [$iterm getNet]
      set diode [odb::dbInst_create $block $master "eco_antenna_[$net getId]_[$iterm getId]"]
      [$diode findITerm A] connect $net
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
    }
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $build/reports/11_eco_antenna_drc.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set antenna_faults [check_antennas -report_file $build/reports/11_eco_antenna_check.rpt]
    puts "eco: [llength $pins] diodes put beside failing gates; $antenna_faults nets still fail"
  }
  global_connect
  check_placement -verbose
  extract_routed $build/parasitics/11_eco_round$round $route_corners
  report_corners "11_eco round $round" $route_corners
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  eco_round $round
  if {[worst_slack -max] >= 0.0 && [worst_slack -min] >= 0.0} {
    break
  }
}


save_stage 11_eco
extract_routed $build/parasitics/11_eco $route_corners
report_stage 11_eco
report_corners 11_eco $route_corners

# The routed top leaves no pin over its slew limit.
set over [slew_violators]
if {[llength $over] > 0} {
  error "eco: [llength $over] pins over their slew limit after the ECO, first [lindex $over 0]"
}
