set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/clock_nets.tcl
hold_trunk_layers
# The router places repeaters for antennas of its own, which must keep the padding too.
source flow/padding.tcl

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORT_DIR)/detail_route_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/antenna_detail_route.rpt

# The database is written before extraction, which drops the router's patches in some tools.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# TIMING
# Estimates from the routes first, then extraction with the kit's calibre-derived rules: the
# maximum rules for the slow corner and the minimum rules for the fast one.
source flow/report_timing.tcl
estimate_parasitics -global_routing
report_stage detail_route_estimated
source flow/extract.tcl
report_stage detail_route
report_wire_length -summary -detailed_route > $::env(REPORT_DIR)/detail_route_wire.rpt

write_stage_spare_list
