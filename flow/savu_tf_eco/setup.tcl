# The counter clear of release 1.2 is an ECO on the routed top of release 1.1, which keeps its own
# settings. The ECO starts from the top's database before fill and writes its stages beside it.
source flow/savu_tf/setup.tcl
set start_build $build
set build [file join [file dirname $build] savu_tf_eco]
if {[info exists ::env(ECO_BUILD)]} {
  set build $::env(ECO_BUILD)
}
set eco_start 11_eco_shift

# ECO REPAIR
# Margins on extracted wires, as the routed top's own repair takes them.
set eco_clear_setup_margin 0.4
set eco_clear_hold_margin 0.1

# FILL
set fill_input 11_eco_clear_shift
