source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

read_layout_views
read_db $build/$fill_input.odb

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 12_fill
