source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

open_stage 3_pdn

# FIRST PLACEMENT
# Synthesis buffers are dropped, since placement buffers by distance. Only the order of the scan
# chains is taken from this placement.
remove_buffers
global_placement -density $place_density -skip_io

save_stage 4_global_place
