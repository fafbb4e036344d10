source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

# ALL CORNERS
# The port budgets take the register nearest the mean clock arrival over every loaded corner, so one
# written file holds for slow, typical and fast alike.
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
read_corner_libraries $corners
read_db $build/final.odb
foreach corner $corners {
  read_spef -corner $corner $build/parasitics/views_$corner.spef
}

# MODE CONSTRAINTS
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
file mkdir $build/sdc
write_sdc $build/sdc/$mode.written.sdc
