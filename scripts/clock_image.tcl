# Picture of the clock trees: clock net wires over the macros and cells
set image_db [expr {[info exists ::env(CLOCK_IMAGE_DB)] ? $::env(CLOCK_IMAGE_DB) : "build/flow/results/ihp-sg13g2/woodchuck/repair/6_final.odb"}]
set image_out [expr {[info exists ::env(CLOCK_IMAGE_OUT)] ? $::env(CLOCK_IMAGE_OUT) : "build/clock_tree/clock_tree.png"}]
file mkdir [file dirname $image_out]
read_db $image_db
save_image -width 900 \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock true} \
  $image_out
