source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl

set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/6_place.def"}]
read_libraries slow_1p08V_125C
read_def $def
read_constraints func

# The outline is sized for the target after the clock tree and hold repair, which still add cells
# after placement, so the placed design may lie up to 5 points below the target and 2 above it.
set below 5.0
set above 2.0
set failures 0

proc verdict {name pass text} {
  puts "check_floorplan: [expr {$pass ? "PASS" : "FAIL"}] $name: $text"
  if {!$pass} {
    incr ::failures
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc box_area {box} {
  expr {[microns [$box dx]] * [microns [$box dy]]}
}

proc overlap_area {box left bottom right top} {
  set width [expr {min([microns [$box xMax]], $right) - max([microns [$box xMin]], $left)}]
  set height [expr {min([microns [$box yMax]], $top) - max([microns [$box yMin]], $bottom)}]
  expr {($width > 0 && $height > 0) ? $width * $height : 0.0}
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]

# KEEP-OUT
set keep_out {}
if {$level eq "savu_tf"} {
  set keep_out [list [expr {$die_right - $die_width * $keep_out_width_share}] \
    [expr {$die_top - $die_height * $keep_out_height_share}] $die_right $die_top]
  set keep_out_area [expr {$die_width * $keep_out_width_share * $die_height * $keep_out_height_share}]
  set covered {}
  foreach obstruction [$block getObstructions] {
    if {[overlap_area [$obstruction getBBox] {*}$keep_out] >= 0.999 * $keep_out_area} {
      lappend covered [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
      lappend missing [$layer getName]
    }
  }
  verdict keep_out_layers [expr {![llength $missing]}] "routing obstruction over the keep-out on every layer, missing: [expr {[llength $missing] ? $missing : "none"}]"

  set blocked 0
  foreach blockage [$block getBlockages] {
    if {[overlap_area [$blockage getBBox] {*}$keep_out] >= 0.999 * $keep_out_area} {
      set blocked 1
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlap_area [$inst getBBox] {*}$keep_out] > 0} {
      lappend intruders [$inst getName]
    }
  }
  verdict keep_out_placement [expr {$blocked && ![llength $intruders]}] \
    "placement blockage [expr {$blocked ? "present" : "missing"}], [llength $intruders] cells inside"

  set shapes 0
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[overlap_area $box {*}$keep_out] > 0} {
          incr shapes
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[overlap_area $box {*}$keep_out] > 0} {
          incr shapes
        }
      }
    }
  }
  verdict keep_out_wires [expr {$shapes == 0}] "$shapes supply shapes or pins inside the keep-out"
}

# UTILIZATION
# Standard cells and macros over the placeable area: the core less the engines and the keep-out.
set cell_area 0.0
set macro_area 0.0
set engine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "savu_engine"} {
    set engine_area [expr {$engine_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# An ECO has no placement of its own: its new cells go into the routed start. Its utilization is
# judged as the placed design it stands for: the placed design of the start's own run (PLACED_DEF),
# as that run's check counts it, and every cell that the ECO added (absent from START_DEF). Cells that
# the start's run added after placement (tree, repairs, diodes) stay out, as they do in that run's
# check; the routed figure, all cells counted, is printed beside it.
proc def_components {file} {
  set components [dict create]
  set in 0
  set fh [open $file]
  while {[gets $fh line] >= 0} {
    if {!$in} {
      if {[string match "COMPONENTS *" $line]} { set in 1 }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} { dict set components $name $master }
  }
  close $fh
  if {!$in || [dict size $components] == 0} {
    error "check_floorplan: $file holds no components"
  }
  return $components
}

proc counted_cell {master} {
  expr {![$master isBlock] && ![string match sg13g2_fill* [$master getName]] \
    && ![string match sg13g2_decap* [$master getName]]}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

set eco_measure [expr {[info exists ::env(PLACED_DEF)] && [info exists ::env(START_DEF)]}]
if {$eco_measure} {
  set placed_area 0.0
  dict for {name master_name} [def_components $::env(PLACED_DEF)] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
      error "check_floorplan: master $master_name of $name in $::env(PLACED_DEF) is not in the libraries"
    }
    if {[counted_cell $master]} {
      set placed_area [expr {$placed_area + [master_area $master]}]
    }
  }
  set start [def_components $::env(START_DEF)]
  set added 0
  set added_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted_cell $master]} continue
    # The DEF escapes the hierarchy's separators; the database may not.
    set name [$inst getName]
    if {[dict exists $start $name] || [dict exists $start [string map {/ \\/ [ \\[ ] \\]} $name]]} continue
    incr added
    set added_area [expr {$added_area + [master_area $master]}]
  }
  if {$added == 0} {
    error "check_floorplan: the database holds no cell that $::env(START_DEF) lacks"
  }
  set routed_area $cell_area
  set cell_area [expr {$placed_area + $added_area}]
}
set placeable [expr {[box_area $core] - $engine_area}]
if {[llength $keep_out]} {
  set placeable [expr {$placeable - [overlap_area $core {*}$keep_out]}]
}
set percent [expr {100.0 * ($cell_area + $macro_area) / $placeable}]
set target [expr {100.0 * $utilization}]
verdict utilization [expr {$percent >= $target - $below && $percent <= $target + $above}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, placeable %.0f um2; target %.0f%%, %.0f below to %.0f above)" \
    $percent $cell_area $macro_area $placeable $target $below $above]
if {$eco_measure} {
  puts [format "check_floorplan: INFO utilization as placed: the start's placed design %.0f um2 and %d added cells %.0f um2; routed, all cells: %.1f%%" \
    $placed_area $added $added_area [expr {100.0 * ($routed_area + $macro_area) / $placeable}]]
}

# MACRO ORIENTATION
# SRAM pins lie along one long edge, so only N and FS face them to a channel; engines are N or mirrored.
set wrong {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX} || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] $orientation [$inst getPlacementStatus]"
  }
}
verdict macro_orientation [expr {![llength $wrong]}] "macros fixed at N or FS, wrong: [expr {[llength $wrong] ? [join $wrong {, }] : "none"}]"

# CHANNELS BETWEEN PARTITIONS
# Engines side by side in a row face each other across a plain channel of at most 40 um, with no cell
# placed in it.
set engines [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "savu_engine" ? $inst : [continue]}
}]]
set channels {}
set crowded {}
foreach first $engines {
  foreach second $engines {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] || [$a yMin] >= [$b yMax] || [$b yMin] >= [$a yMax]} continue
    set width [microns [expr {[$b xMin] - [$a xMax]}]]
    set bottom [microns [expr {max([$a yMin], [$b yMin])}]]
    set top [microns [expr {min([$a yMax], [$b yMax])}]]
    set left [microns [$a xMax]]
    set right [microns [$b xMin]]
    set inside 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
      if {[overlap_area [$inst getBBox] $left $bottom $right $top] > 0} {
        incr inside
      }
    }
    lappend channels [format "%s|%s %.2f um" [$first getName] [$second getName] $width]
    if {$width > 40.0 || $inside > 0} {
      lappend crowded [format "%s|%s %.2f um with %d cells" [$first getName] [$second getName] $width $inside]
    }
  }
}
if {[llength $engines] > 1} {
  verdict channels [expr {[llength $channels] > 0 && ![llength $crowded]}] \
    "[llength $channels] channels between engines: [join $channels {, }]; over 40 um or holding cells: [expr {[llength $crowded] ? [join $crowded {, }] : "none"}]"
}

# PIN SIDES
proc side {bterm} {
  global die_left die_bottom die_right die_top
  set box [$bterm getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  set distances [list [expr {$x - $die_left}] west [expr {$die_right - $x}] east [expr {$y - $die_bottom}] south [expr {$die_top - $y}] north]
  lindex [lsort -real -stride 2 -index 0 $distances] 1
}

proc expected_side {name} {
  if {$::level eq "savu_engine"} {
    return south
  }
  if {[string match hit* $name]} {
    return west
  }
  if {[string match trk_* $name]} {
    return east
  }
  return south
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge [side $bterm]
  if {$edge ne [expected_side $name]} {
    lappend misplaced "$name $edge"
  } elseif {[llength $keep_out] && $edge eq "east"} {
    set box [$bterm getBBox]
    if {[microns [$box yMax]] > [lindex $keep_out 1]} {
      lappend misplaced "$name beside the keep-out"
    }
  }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength [$block getBTerms]] ports, misplaced: [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : "none"}]"

# ROUTING LAYERS
# The flow's signal layers must end at the level's top layer, and supply pins sit on the layer above.
set top_layers {savu_engine {Metal5 TopMetal1} savu_tf {TopMetal1 TopMetal2}}
lassign [dict get $top_layers $level] signal_top supply_top
lassign [split $signal_layers -] lowest highest
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict routing_layers [expr {$highest eq $signal_top && $supply_layers eq [list $supply_top]}] \
  "signal layers $signal_layers (top $signal_top), supply pins on [expr {[llength $supply_layers] ? $supply_layers : "nothing"}] (expected $supply_top)"

# SCAN CHAINS
# Each scan data pin is traced back through repair buffers, inverters and delay cells to the flop or port that feeds it, and each
# chain is then followed from its scan input to the flop that drives its scan output.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set domain {}
foreach {clock in_prefix out_prefix first last} $scan_domains {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set following {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set following [source_of [[$inst findITerm SCD] getNet]] $inst
  }
}
set chains 0
set faults {}
set lengths {}
foreach {clock in_prefix out_prefix first last} $scan_domains {
  foreach in_port [chain_ports $in_prefix $first $last] out_port [chain_ports $out_prefix $first $last] {
    set node $in_port
    set length 0
    set clocks {}
    while {[dict exists $following $node] && $length <= [llength [$block getInsts]]} {
      set flop [dict get $following $node]
      incr length
      lappend clocks [expr {[dict exists $domain [$flop getName]] ? [dict get $domain [$flop getName]] : "none"}]
      set node [$flop getName]
    }
    set out [$block findBTerm $out_port]
    set ends_at_port [expr {$out ne "NULL" && [source_of [$out getNet]] eq $node}]
    incr chains
    lappend lengths $length
    if {$length == 0 || $length > $chain_length || !$ends_at_port || [lsort -unique $clocks] ne [list $clock]} {
      lappend faults "$in_port $length flops on [lsort -unique $clocks], [expr {$ends_at_port ? "" : "not "}]at $out_port"
    }
  }
}
verdict scan_chains [expr {![llength $faults]}] \
  "$chains chains of [join $lengths /] flops (at most $chain_length, one clock each), faults: [expr {[llength $faults] ? [join $faults {, }] : "none"}]"

set unstitched 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    incr unstitched
  }
}
verdict scan_flops [expr {$unstitched == 0}] "$unstitched scan flops outside every chain"

puts "check_floorplan: [expr {$failures ? "FAIL" : "PASS"}] $level, $failures failed"
exit [expr {$failures ? 1 : 0}]
