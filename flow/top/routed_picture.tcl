# Routed top as a picture, without the supply mesh and the filler cells

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

save_image -resolution 0.4 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE)
