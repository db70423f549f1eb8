set_thread_count $::env(NUM_THREADS)

# Cell and macro views are read as for timing, since the extraction comes out slightly different
# without them.
read_liberty $::env(VIEW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)

# PARASITICS
# One extraction a corner, which the models of both modes read.
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(OUTPUT_SPEF)
