source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl

open_stage 1_floorplan

# SCAN FLOPS
# The swap runs ahead of the power grid, because swapping cells on IHP crashes once the grid exists.
swap_scan_flops scan_en

save_stage 2_scan
report_stage 2_scan
