read_db $::env(INPUT_DB)
write_def $::env(OUTPUT_DEF)
