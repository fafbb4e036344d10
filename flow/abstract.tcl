# WIDE-SHAPE KEEP-OUTS IN A BLOCK'S ABSTRACT
# A LEF obstruction is spaced at the layer's minimum spacing (0.21 um on Metal2 to Metal5), whatever
# the width of the metal under it, so a level that routes over the block can pass a wide strap or a
# macro's supply pin at 0.21 um where the spacing table asks 0.24 um (0.60 um beside 10 um and wider).
# The abstract therefore also obstructs each wide supply shape grown by the difference, so that a wire
# at the minimum spacing from the grown shape keeps the wide spacing from the real one.

# Spacing that the layer asks beside a shape of this size (DBU), at a long parallel run.
proc wide_extra {layer width length} {
  expr {[$layer getSpacing $width $length] - [$layer getSpacing]}
}

# Adds the grown box of one shape to the list of its layer, when the shape is wide.
proc add_keepout {var_name layer x0 y0 x1 y1} {
  upvar 1 $var_name keepouts
  if {[$layer getType] ne "ROUTING"} {
    return
  }
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set length [expr {max($x1 - $x0, $y1 - $y0)}]
  set extra [wide_extra $layer $width $length]
  if {$extra > 0} {
    lappend keepouts([$layer getName]) [list [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
      [expr {$x1 + $extra}] [expr {$y1 + $extra}]]
  }
}

# Grown boxes of the block's wide supply shapes, by layer: special wires and their vias, and the
# supply pins of its macros. Boxes are in DBU, clipped to the die.
proc wide_shape_keepouts {} {
  set block [ord::get_db_block]
  array set keepouts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          add_keepout keepouts [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          add_keepout keepouts [$box getTechLayer] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set rect [$box getBox]
          $transform apply $rect
          add_keepout keepouts [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
      }
    }
  }
  set die [$block getDieArea]
  set result {}
  foreach layer [lsort [array names keepouts]] {
    set boxes {}
    foreach box $keepouts($layer) {
      lassign $box x0 y0 x1 y1
      lappend boxes [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
        [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
    }
    lappend result $layer $boxes
  }
  return $result
}

# Stops when a keep-out would cover a signal pin of the block, which the upper level must reach.
proc check_keepouts_clear_of_pins {keepouts} {
  set block [ord::get_db_block]
  array set by_layer $keepouts
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
        if {![info exists by_layer($layer)]} {
          continue
        }
        foreach box $by_layer($layer) {
          lassign $box x0 y0 x1 y1
          if {$x0 < [$pin_box xMax] && $x1 > [$pin_box xMin] && $y0 < [$pin_box yMax] && $y1 > [$pin_box yMin]} {
            error "abstract: a wide-shape keep-out on $layer covers pin [$bterm getName]"
          }
        }
      }
    }
  }
}

# Writes the keep-outs into the OBS section of the abstract, in microns. The abstract keeps the
# block's own coordinates (its die starts at 0.16, 3.34 um), so the boxes are written unshifted.
proc add_keepouts_to_abstract {lef_file keepouts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  set count 0
  foreach {layer boxes} $keepouts {
    lappend lines "    LAYER $layer ;"
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $dbu}] \
        [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
      incr count
    }
  }
  set source [open $lef_file]
  set text [read $source]
  close $source
  set at [string first "\n  OBS\n" $text]
  if {$at < 0} {
    error "abstract: $lef_file has no OBS section"
  }
  set at [expr {$at + [string length "\n  OBS\n"]}]
  set text "[string range $text 0 [expr {$at - 1}]][join $lines \n]\n[string range $text $at end]"
  set sink [open $lef_file w]
  puts -nonewline $sink $text
  close $sink
  return $count
}

# AREAS THAT THE INTEGRATING LEVEL KEEPS
# The top's keep-out carries a routing obstruction on every layer up to TopMetal2, and no level
# below the chip has one on TopMetal2 otherwise. Its abstract leaves that area free for the chip,
# which places its own circuit there, so the obstructions are taken out of the session before the
# abstract is written (the database is not saved), and no keep-out box may reach into the area.
proc reserved_areas {} {
  set areas {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
      lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $areas
}

proc inside_any {x0 y0 x1 y1 areas} {
  foreach area $areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 >= $ax0 && $y0 >= $ay0 && $x1 <= $ax1 && $y1 <= $ay1} {
      return 1
    }
  }
  return 0
}

proc free_reserved_areas {areas} {
  set count 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[inside_any [$box xMin] [$box yMin] [$box xMax] [$box yMax] $areas]} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  return $count
}

# Each keep-out box less the reserved areas, as up to four boxes around each area it overlaps.
proc clip_keepouts {keepouts areas} {
  set result {}
  foreach {layer boxes} $keepouts {
    foreach area $areas {
      lassign $area ax0 ay0 ax1 ay1
      set pieces {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 <= $ax0 || $x0 >= $ax1 || $y1 <= $ay0 || $y0 >= $ay1} {
          lappend pieces $box
          continue
        }
        if {$x0 < $ax0} { lappend pieces [list $x0 $y0 $ax0 $y1] }
        if {$x1 > $ax1} { lappend pieces [list $ax1 $y0 $x1 $y1] }
        set mx0 [expr {max($x0, $ax0)}]
        set mx1 [expr {min($x1, $ax1)}]
        if {$y0 < $ay0} { lappend pieces [list $mx0 $y0 $mx1 $ay0] }
        if {$y1 > $ay1} { lappend pieces [list $mx0 $ay1 $mx1 $y1] }
      }
      set boxes $pieces
    }
    lappend result $layer $boxes
  }
  return $result
}

# Stops when an obstruction of the written abstract reaches into a reserved area.
proc check_abstract_outside {lef_file areas} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set source [open $lef_file]
  set in_obs 0
  set checked 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s+OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s+END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s+LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obs && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      incr checked
      foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        if {round($x1 * $dbu) > $ax0 && round($x0 * $dbu) < $ax1 && round($y1 * $dbu) > $ay0 && round($y0 * $dbu) < $ay1} {
          close $source
          error "abstract: an obstruction on $layer ($x0 $y0 $x1 $y1) reaches into the reserved area [lmap v $area {expr {$v / double($dbu)}}]"
        }
      }
    }
  }
  close $source
  if {$checked == 0} {
    error "abstract: $lef_file holds no obstruction to check"
  }
  return $checked
}

# BANDS ALONG THE PIN EDGES
# The block's own wires jog beside its pins, so its obstructions there are ragged. The upper level's
# global router, short of tracks, lays upper-layer wires off their tracks, and its detailed router
# then reached rst_n of a mirrored engine sideways between the block's shapes and ended with a spacing
# fault against them. Along each edge that holds pins, the pins' layer is obstructed in a band as deep
# as the ragged shapes, with a gap of the layer's spacing on each side of every pin, so that the upper
# level reaches each pin straight across the edge. Boxes are in DBU.
proc pin_edge_bands {layers depth} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set band [expr {round($depth * $dbu)}]
  array set gaps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
          continue
        }
        if {[$box yMin] == [$die yMin]} {
          set edge south
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
        } elseif {[$box xMin] == [$die xMin]} {
          set edge west
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
        } else {
          error "abstract: pin [$bterm getName] does not touch the die edge"
        }
        set spacing [[$tech findLayer $layer] getSpacing]
        if {$edge in {south north}} {
          lappend gaps($edge,$layer) [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        } else {
          lappend gaps($edge,$layer) [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
  set result {}
  foreach key [lsort [array names gaps]] {
    lassign [split $key ,] edge layer
    switch $edge {
      south { set across [list [$die yMin] [expr {[$die yMin] + $band}]] }
      north { set across [list [expr {[$die yMax] - $band}] [$die yMax]] }
      west { set across [list [$die xMin] [expr {[$die xMin] + $band}]] }
      east { set across [list [expr {[$die xMax] - $band}] [$die xMax]] }
    }
    lassign $across low high

    # The whole edge less the pin gaps
    if {$edge in {south north}} {
      set start [$die xMin]
      set edge_end [$die xMax]
    } else {
      set start [$die yMin]
      set edge_end [$die yMax]
    }
    set pieces {}
    foreach gap [lsort -integer -index 0 $gaps($key)] {
      lassign $gap gap_from gap_to
      if {$gap_from > $start} {
        lappend pieces [list $start $gap_from]
      }
      set start [expr {max($start, $gap_to)}]
    }
    lappend pieces [list $start $edge_end]
    set boxes {}
    foreach piece $pieces {
      lassign $piece start end
      if {$end <= $start} {
        continue
      }
      if {$edge in {south north}} {
        lappend boxes [list [expr {max($start, [$die xMin])}] $low [expr {min($end, [$die xMax])}] $high]
      } else {
        lappend boxes [list $low [expr {max($start, [$die yMin])}] $high [expr {min($end, [$die yMax])}]]
      }
    }
    lappend result $layer $boxes
  }
  return $result
}
