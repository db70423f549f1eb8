source flow/load.tcl
source flow/padding.tcl

global_placement -timing_driven -routability_driven -density $place_density

write_db $::env(OUTPUT_DB)
