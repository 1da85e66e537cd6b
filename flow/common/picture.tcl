# Placed layout as a picture, with the placement density as a heat map

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# Micrometres a pixel: 0.4 keeps the top about 1,500 pixels wide.
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE)
