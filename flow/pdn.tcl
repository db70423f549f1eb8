# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP OFFSETS
# The met4 straps are centred between two reserved tracks, and the ground strap lies half a pitch
# further on, which is again between two of them.
set reserve_pitch [expr {$reserved_track_step * $met4_track_pitch}]
set met4_strap_pitch [expr {$met4_strap_tracks * $met4_track_pitch}]
set first_reserved [expr {$met4_track_offset + $reserved_track_phase * $met4_track_pitch}]
set strap_centre [expr {$first_reserved + $reserve_pitch / 2}]
set strap_centre [expr {$strap_centre + ceil(($core_left + $met4_strap_width / 2 - $strap_centre) / $reserve_pitch) * $reserve_pitch}]
set met4_strap_offset [expr {$strap_centre - $core_left}]

# CORE GRID
# Supply pins are made only on met5, whose straps run east to west, so they stand on the west and
# east edges alone.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
    -offset $met4_strap_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
    -offset [expr {$met5_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# MACRO GRID
# The met5 straps cross the macros and join their met4 supply rings.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}

pdngen

# SUPPLY PINS
# The grid generator makes every met5 strap a pin over its whole length, besides a square at each
# end. Only the squares on the west and east die edges are kept, so that the straps stay special
# wires and the drop along them counts from where the chip abuts the grid.
set block [ord::get_db_block]
set strap_width [expr {round($met5_strap_width * [$block getDbUnitsPerMicron])}]
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getDX] > $strap_width} {
                odb::dbBox_destroy $box
            }
        }
    }
}
