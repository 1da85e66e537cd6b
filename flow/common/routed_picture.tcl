# Routed layout as a picture

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# The supply straps and the fillers would hide the signal wires.
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE)
