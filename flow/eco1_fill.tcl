source flow/load.tcl

# FILLERS
# Only the gaps that the ECO left are filled. The new fill cells have names of their own, so that
# no name of the release's fill cells comes back on another cell.
filler_placement -prefix eco1_filler_ $fill_cells
global_connect
check_placement -verbose

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
