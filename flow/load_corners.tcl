source flow/settings.tcl
set_thread_count $::env(NUM_THREADS)

# CORNERS
# Setup and hold are timed at the slow and the fast corner together. The SRAM has a typical view
# only, so both corners read it and the SDC derates its arcs.
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB)

read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_dont_use $::env(DONT_USE_CELLS)
source flow/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/spare_list.tcl
