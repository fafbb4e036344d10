source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

read_layout_views
read_def $::env(DEF)

# CHANGED AREA
# The cells that the ECO added, highlighted, in the box that holds them with a margin around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set source [open $::env(ADDED)]
set names {}
while {[gets $source line] >= 0} {
  lappend names [lindex $line 0]
}
close $source
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_picture: the layout has no cell $name"
  }
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
  select -type Inst -name [string map {\\ {}} $name] -highlight 0
}
set margin [expr {20 * $dbu}]
set area [list [expr {($x_min - $margin) / double($dbu)}] [expr {($y_min - $margin) / double($dbu)}] \
  [expr {($x_max + $margin) / double($dbu)}] [expr {($y_max + $margin) / double($dbu)}]]
puts "eco_picture: [llength $names] added cells in {$area}"
save_image -area $area -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
