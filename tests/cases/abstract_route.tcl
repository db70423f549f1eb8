set route_top abstract_route_top
set block_instance u_block
set bus_north_port bus_north
set bus_south_port bus_south

# DIE
set die_margin 73.60                      ;# around the block, 80 met4 pitches, um

# PLACEMENTS
# Orientation and lower left corner (um) of the block in each trial. The chip's met4 tracks lie at
# x = 0.46 + 0.92 k, as do the block's own, so R0 and MX need an x origin on a multiple of 0.92 um
# and MY and R180 need the east edge there (the block is 3,375.70 um wide). The last two are half a
# pitch off and 0.22 um off the grid.
set placements {
    r0                {R0   73.60 73.60}
    mx                {MX   73.60 73.60}
    my                {MY   74.30 73.60}
    r180              {R180 74.30 73.60}
    r0_off_grid       {R0   74.06 73.60}
    my_at_r0_origin   {MY   73.60 73.60}
}

# PINS
set pin_layer met4
set pin_size {0.3 0.8}                    ;# width and depth, um

# ROUTING
set route_layers {met1 met5}
