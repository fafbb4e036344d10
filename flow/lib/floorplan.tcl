proc sum_cell_area {{skip_macros 1}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {$skip_macros && [$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {$area / $dbu / $dbu}
}

proc sum_macro_area {} {
  expr {[sum_cell_area 0] - [sum_cell_area 1]}
}

# Area of the cells once their flops carry scan and the later steps have grown them.
proc planned_cell_area {growth} {
  set area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  expr {$area * (1.0 + $growth)}
}

proc snap {value step {origin 0.0}} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

proc snap_down {value step {origin 0.0}} {
  expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

proc find_macros {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  lsort -command compare_names $found
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_fixed_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Hard blockage around a macro so that no cell sits against its pins or sides.
proc block_around {inst halo} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -dictionary -unique $names
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

proc to_dbu {values} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lmap value $values { expr {round($value * $dbu)} }
}

proc routing_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers $layer
    }
  }
  return $layers
}

# Hard placement blockage over a box in microns.
proc block_area {box} {
  odb::dbBlockage_create [ord::get_db_block] {*}[to_dbu $box]
}

# Routing obstruction over a box in microns on one layer.
proc block_layer {layer box} {
  odb::dbObstruction_create [ord::get_db_block] $layer {*}[to_dbu $box]
}

proc find_macros_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command compare_names $found
}

# Cells whose names match the patterns must be placed in the box; other cells may share it. Names are
# matched without the escapes that the netlist puts before brackets.
proc keep_in_region {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[to_dbu $box]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set plain [string map [list \\ {}] [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  return $count
}

# Stops the flow on a macro that is not fixed, not N or FS, outside the core or over another macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "[$inst getName] is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] leaves the core"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} continue
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "macros: [llength $macros] fixed, N or FS, inside the core, apart"
}

# The SRAM wrappers register read data at once, and the access takes most of the period, so these
# registers are kept in a strip along the pin edge of their macro.
proc keep_read_registers {macros halo depth} {
  set count 0
  foreach macro $macros {
    lassign [lmap value [list [[$macro getBBox] xMin] [[$macro getBBox] yMin] [[$macro getBBox] xMax] [[$macro getBBox] yMax]] {
      expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
    }] left bottom right top
    if {[$macro getOrient] eq "MX"} {
      set strip [list $left [expr {$top + $halo}] $right [expr {$top + $halo + $depth}]]
    } else {
      set strip [list $left [expr {$bottom - $halo - $depth}] $right [expr {$bottom - $halo}]]
    }
    set wrapper [string map [list \\ {}] [file rootname [$macro getName]]]
    set name "read_[string map {. _} $wrapper]"
    incr count [keep_in_region $name $strip [list $wrapper.a_rdata* $wrapper.b_rdata* $wrapper.rdata*]]
  }
  return $count
}

# Tracks of every routing layer. The named lower layers are put in step with the rows and sites, because
# the kit's own offsets and its other-direction pitches miss the cells' pin grid.
proc make_row_tracks {layers x_pitch y_pitch} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  lassign [$row getOrigin] row_x row_y
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x_offset [expr {fmod(double($row_x - [$die xMin]) / $dbu, $x_pitch)}]
  set y_offset [expr {fmod(double($row_y - [$die yMin]) / $dbu, $y_pitch)}]
  foreach layer [routing_layers] {
    set name [$layer getName]
    if {$name in $layers} {
      make_tracks $name -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    } else {
      make_tracks $name
    }
  }
}
