# Picture of a placed layout

# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit layout_image.tcl
# with IMAGE_ODB and IMAGE_PNG set. Display controls are passed to save_image,
# since the gui commands are not usable without a window.
read_db $::env(IMAGE_ODB)

set block [ord::get_db_block]
set width [expr { [[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) }]
set pixels [expr { [info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 480 }]

# Cells smaller than a pixel are drawn only in the detailed view
set resolution [expr { $width / $pixels }]
set detailed [expr { $resolution > 0.5 ? "true" : "false" }]

save_image -resolution $resolution \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option [list {Misc/Detailed view} $detailed] \
  $::env(IMAGE_PNG)
puts "Wrote $::env(IMAGE_PNG)"
