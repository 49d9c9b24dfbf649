# Picture of a routed layout

read_db $::env(IMAGE_ODB)

set block [ord::get_db_block]
set width [expr { [[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) }]
set pixels [expr { [info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 800 }]

# Show signal and clock wires over the cells, supplies hidden
save_image -resolution [expr { $width / $pixels }] \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(IMAGE_PNG)
puts "Wrote $::env(IMAGE_PNG)"
