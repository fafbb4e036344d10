source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl

read_layout_views
read_def $::env(DEF)

# Cells, macros and pins only: the grid would hide the placement.
save_image -resolution 1.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
