read_db $::env(INPUT_DB)

# Abstract for the chip
# Every layer that the top uses is blocked over its whole area, and only the
# pins stay open.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
