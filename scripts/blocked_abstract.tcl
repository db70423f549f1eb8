read_db $::env(INPUT_DB)
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
