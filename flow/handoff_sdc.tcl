source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

# ALL CORNERS
# The port budgets take the register nearest the mean clock arrival over every loaded corner, so one
# written file holds for slow, typical and fast alike. The arrivals come from the sign-off run's
# extraction, which sign-off and the readback time with: the layout's own extraction gives the clock
# tree other latencies (on release 1.4's top 41 to 66 ps earlier, unevenly), and a register picked on
# it can lie further from sign-off's mean than the readback's tolerance.
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
read_corner_libraries $corners
read_db $build/final.odb
foreach corner $corners {
  set spef $::env(SIGNOFF_PARASITICS)/$corner.spef
  if {![file isfile $spef]} {
    error "no sign-off parasitics $spef"
  }
  read_spef -corner $corner $spef
}

# MODE CONSTRAINTS
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
file mkdir $build/sdc
write_sdc $build/sdc/$mode.written.sdc
