source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl

open_stage 4_global_place

# SCAN CHAINS
# Each clock domain gets its own chains, ordered by the first placement.
set chains {}
foreach {clock in_prefix out_prefix first last} $scan_domains {
  set in_ports [chain_ports $in_prefix $first $last]
  set out_ports [chain_ports $out_prefix $first $last]
  set lengths [stitch_domain [scan_flops $clock] $in_ports $out_ports $chain_length $scan_band]
  foreach in_port $in_ports out_port $out_ports length $lengths {
    lappend chains [list [llength $chains] $clock $in_port $out_port $length]
  }
}
write_chains $build/scan_chains.tsv $chains

save_stage 5_stitch
