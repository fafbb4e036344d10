# The crossing repairs of release 1.3 are an ECO on the routed top of release 1.2, which keeps its own
# settings. The ECO starts from that database before fill and writes its stages beside it.
source flow/savu_tf_eco/setup.tcl
set start_build [file join [file dirname $start_build] savu_tf_eco]
set build [file join [file dirname $start_build] savu_tf_sync]
if {[info exists ::env(ECO_BUILD)]} {
  set build $::env(ECO_BUILD)
}
set eco_start 11_eco_clear_shift

# ECO REPAIR
set eco_sync_setup_margin 0.4
set eco_sync_hold_margin 0.1

# FILL
set fill_input 11_eco_sync_shift
