set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/clock_nets.tcl
hold_trunk_layers
source flow/padding.tcl

set channel [open $::env(CHANGED_NETS)]
set changed_nets {}
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is missing from the database"
    }
    lappend changed_nets $net
}
close $channel

# INCREMENTAL GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco1_congestion.rpt

# DETAILED ROUTE
set drc_report $::env(REPORT_DIR)/eco1_route_drc.rpt
detailed_route -output_drc $drc_report \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# Every changed net must carry wires, and the router's report must hold no violation.
set unrouted [lmap net $changed_nets { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]
if {[llength $unrouted]} {
    error "[llength $unrouted] changed nets have no wires: [lrange $unrouted 0 4]"
}
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations} {
    error "$violations router violations remain, see $drc_report"
}
