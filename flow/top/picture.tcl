# Placed top as a picture, with the placement density as a heat map

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# At 0.4 um a pixel the 606 um die stays about 1,500 pixels wide.
save_image -resolution 0.4 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE)
