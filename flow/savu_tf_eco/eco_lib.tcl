# Procedures that every session of the ECO shares.

# START CELLS
# Every cell of the session's start is recorded and locked before anything is placed, sized or
# repaired. Once new logic is joined to them, they are also kept out of the repairs, which may still
# buffer their nets.
proc lock_start_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  puts "eco: [dict size $cells] start cells locked"
  return $cells
}

# The start cells return to their own placement status, and the session fails if any of them moved,
# changed its master or orientation, or was removed. The added cells are listed in a report.
proc check_start_cells {cells step} {
  set moved 0
  set removed 0
  dict for {name start} $cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      puts "eco: start cell $name was removed"
      incr removed
      continue
    }
    $inst setPlacementStatus [lindex $start 4]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [lindex $start 4]]
    if {$now ne $start} {
      puts "eco: start cell $name changed from {$start} to {$now}"
      incr moved
    }
  }
  set added 0
  set listing [open $::build/reports/${step}_added.txt w]
  foreach inst [$::block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      puts $listing "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
      incr added
    }
  }
  close $listing
  puts "eco: $step adds $added cells, moves or changes $moved start cells and removes $removed"
  if {$moved > 0 || $removed > 0} {
    error "eco: $step moved or removed start cells"
  }
}

# KEPT OBJECTS
# The start cells, and the start's nets that the ECO leaves as they are, stay out of the repairs, so
# that these act only on the new logic's nets. The flow's extraction reads some long start nets over
# their capacitance limit where sign-off passes them, and a repair of the whole die buffered 16 of
# them in a trial. The marks are taken off again before the database is saved.
set kept_objects {}

proc keep_start_objects {cells before} {
  foreach name [dict keys $cells] {
    set inst [$::block findInst $name]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::kept_objects $inst
    }
  }
  set kept 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::kept_objects $net
      incr kept
    }
  }
  puts "eco: [dict size $cells] start cells and $kept start nets kept out of the repairs"
}

proc release_start_objects {} {
  foreach object $::kept_objects {
    $object setDoNotTouch 0
  }
  set ::kept_objects {}
}

# NETS
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc all_net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

# ROUTE
# Every net whose pins changed since the last route loses its wires, so that the router draws it again.
# Antennas are repaired on the detailed routes, and the router runs once more to join the diodes.
proc changed_nets {before} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    lappend changed $net
  }
  return $changed
}

proc route_changes {step before} {
  global build signal_layers antenna_diode antenna_margin
  set changed [changed_nets $before]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/${step}_congestion.rpt
  puts "eco: $step routes [llength $changed] changed nets"
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $build/reports/${step}_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc $build/reports/${step}_antenna_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set faults [check_antennas -report_file $build/reports/${step}_antenna_check.rpt]
  if {$faults > 0} {
    error "eco: $faults nets fail the antenna check after $step"
  }
  global_connect
}

