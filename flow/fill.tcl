source flow/load.tcl

# FILLERS
# Plain fill cells only: their metal is the rails, so nothing can come near the routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

write_stage_spare_list
