# Placed layout as a picture, with the placement density as a heat map

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE)
