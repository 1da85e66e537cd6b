# laypnr's settings for the timing ECO rounds on routed databases

# Setup repair by sizing, buffering and threshold swaps only. The last gasp
# may change the clock tree, and rebuilt logic or copied registers would break
# the frozen logic and tree.
set ::eco_setup_options {-sequence {size buffer unbuffer vt_swap} -skip_last_gasp -skip_remap -copy_registers off}
# Hold repair pads only the ends that miss, not every end up to a reserve.
set ::eco_hold_options {-hold_missed_only -skip_last_gasp -copy_registers off}
