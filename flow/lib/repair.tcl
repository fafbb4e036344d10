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
