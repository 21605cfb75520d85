# LAYOUT PICTURES
# Reads the stage's DEF, since the router's database can't be opened here. A display option
# stays set for the pictures after it, so each picture sets all the nets that it shows.
foreach lef $::env(TOP_IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_IMAGE_DEF)

set prefix $::env(TOP_IMAGE_PREFIX)
save_image -resolution 0.12 \
  -display_option {{Nets/Signal} true} \
  -display_option {{Nets/Clock} true} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  ${prefix}_layout.png

save_image -width 3000 \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Power} true} \
  -display_option {{Nets/Ground} true} \
  ${prefix}_power.png

if {$::env(TOP_IMAGE_CONGESTION)} {
  save_image -resolution 0.12 \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    ${prefix}_congestion.png
}
