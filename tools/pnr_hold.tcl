# laypnr's options for hold repair in C0's stages

# Pad only the ends that miss the margin, and aim them at the margin alone;
# by default the repair keeps slack in hand beyond it wherever setup allows.
set hold_options {-hold_missed_only}
