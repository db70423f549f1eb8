source flow/settings.tcl
set_thread_count $::env(NUM_THREADS)

read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source flow/timing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/spare_list.tcl
