# laypnr's settings for setup repair

# Close every end that can be closed, even while the worst one cannot. Without
# it the repair judges the whole clock out of reach by its worst end and stops
# early on the rest.
set_opt_config -close_reachable 1
