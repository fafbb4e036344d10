# Buffers between the roots of the reset trees and the flops' reset pins.
proc reset_tree_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      if {[dict exists $found [$driver getName]]} break
      dict set found [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
  dict keys $found
}

# Antenna diodes beside every input pin of a hardened block and beside every gate that a block drives.
# The block's abstract states no antenna values, so check_antennas cannot see the gates behind its pins.
proc protect_block_pins {diode} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [lsearch -exact $::kit_macros [[$inst getMaster] getName]] >= 0} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET}} continue
      if {[$iterm isInputSignal]} {
        set pins [list $iterm]
      } else {
        set pins {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend pins $load
          }
        }
      }
      foreach pin $pins {
        set diode_inst [odb::dbInst_create $block $master "antenna_[incr count]"]
        [$diode_inst findITerm A] connect $net
        lassign [$pin getAvgXY] found x y
        if {!$found} {
          lassign [[$pin getInst] getLocation] x y
        }
        $diode_inst setLocation $x $y
        $diode_inst setPlacementStatus PLACED
      }
    }
  }
  return $count
}
