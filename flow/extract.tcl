# EXTRACTED PARASITICS
# One SPEF for each corner, from its own rules file, read back for that corner alone.
foreach {corner rules} [list slow $::env(RC_RULES_SLOW) fast $::env(RC_RULES_FAST)] {
    set spef [file rootname $::env(OUTPUT_DB)].$corner.spef
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef -corner $corner $spef
}
