# Routed layout picture
# ROUTE_IMAGE_DB and ROUTE_IMAGE_OUT select another database, such as the
# error-bound change's.
set image_db build/flow/results/ihp-sg13g2/woodchuck/repair/6_final.odb
set image_out build/flow/woodchuck_route.png
if {[info exists ::env(ROUTE_IMAGE_DB)]} {
  set image_db $::env(ROUTE_IMAGE_DB)
  set image_out $::env(ROUTE_IMAGE_OUT)
}
read_db $image_db
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $image_out
