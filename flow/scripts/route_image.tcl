# Routed layout picture
read_db build/flow/results/ihp-sg13g2/woodchuck/repair/6_final.odb
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  build/flow/woodchuck_route.png
