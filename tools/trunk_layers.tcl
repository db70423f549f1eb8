# laypnr holds single nets to a layer range with set_net_routing. Its set_routing_layers -clock
# reaches the global routes only (README.rst).
set_net_routing -layers [join $clock_layers -] [lmap net $trunk_nets { sta::db_net_to_sta $net }]
