set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/clock_nets.tcl
hold_trunk_layers
source flow/padding.tcl

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $::env(REPORT_DIR)/congestion.rpt
set routed [expr {![catch {global_route -congestion_report_file $congestion_report -verbose} message]}]
write_def $::env(OUTPUT_DEF)
if {!$routed} {
    error "global route left overflow, see $congestion_report: $message"
}

# ANTENNAS
# The SRAM LEF copy gives its inputs a gate area, so nets into the macros are judged too.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $::env(REPORT_DIR)/antenna_global_route.rpt

# TIMING ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

source flow/report_timing.tcl
report_stage global_route
report_wire_length -summary -global_route > $::env(REPORT_DIR)/global_route_wire.rpt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

write_stage_spare_list
