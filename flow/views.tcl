source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/abstract.tcl

# One corner a session, because with several loaded every view takes the slow clock-to-output.
set corner $::env(CORNER)
read_libraries $corner
read_db $build/final.odb

# The views are timed without the drivers of the ports, because the top counts its own.
set source [open constraints/$level/func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set copy [open $build/views.sdc w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $build/views.sdc
file mkdir $build/parasitics
extract_routed $build/parasitics/views $corner

set reserved [reserved_areas]
puts "views: [free_reserved_areas $reserved] obstructions taken out of [llength $reserved] reserved areas"
write_abstract_lef $build/$level.lef
set keepouts [dict create]
foreach {layer boxes} [concat [wide_shape_keepouts] [pin_edge_bands $abstract_band_layers $abstract_pin_band]] {
  dict lappend keepouts $layer {*}$boxes
}
set keepouts [clip_keepouts $keepouts $reserved]
check_keepouts_clear_of_pins $keepouts
puts "views: [add_keepouts_to_abstract $build/$level.lef $keepouts] keep-outs added to the abstract"
if {[llength $reserved] > 0} {
  puts "views: [check_abstract_outside $build/$level.lef $reserved] obstructions lie outside the reserved areas"
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
write_verilog $build/$level.v
