source flow/settings.tcl
source $::env(LIST_DIR)/met4_tracks.tcl
set_thread_count $::env(NUM_THREADS)

# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source flow/timing.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [$db findMaster $tap_master]
set site [$tap getSite]

# DIE AND CORE
source flow/outline.tcl
set core_left [expr {ceil($die_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($die_margin / $row_height) * $row_height}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {ceil(($core_right + $die_margin) * 100) / 100.0}]
set die_height [expr {ceil(($core_top + $die_margin) * 100) / 100.0}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/make_tracks.tcl
odb::dbStringProperty_create $block core_outline $outline_source

# BAND HEIGHTS
set macro [$db findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]

set row_count 0
set weight_sum 0.0
foreach band $bands {
    if {[lindex $band 0] eq "row"} {
        incr row_count
    } else {
        set weight_sum [expr {$weight_sum + [lindex $band 2]}]
    }
}
set strip_scale [expr {($core_height - $row_count * $macro_height) / $weight_sum}]
if {$strip_scale < 0.5} {
    error [format "core height %.1f um leaves the strips %.0f%% of their planned height" $core_height [expr {100 * $strip_scale}]]
}

# Bands are stacked from the south edge. A row's top edge moves to the nearest point of the 6.9 um
# grid, and the strip above it takes up the difference.
set y $core_bottom
foreach band [lreverse $bands] {
    lassign $band kind name
    if {$kind eq "strip"} {
        set band_bottom($name) $y
        set y [expr {$y + [lindex $band 2] * $strip_scale}]
        continue
    }
    set top [expr {$y + $macro_height}]
    set top [expr {round(($top - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
    set band_bottom($name) [expr {$top - $macro_height}]
    set y $top
}
set band_bottom(top) $core_top
set previous top
foreach band $bands {
    set name [lindex $band 1]
    set band_top($name) $band_bottom($previous)
    set previous $name
}

# MACRO PLACEMENT
proc find_macro {key} {
    global block macro_master
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master && [string match "*$key*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $macro_master match *$key*"
    }
    return [lindex $found 0]
}

set macro_boxes {}
foreach band $bands {
    lassign $band kind name orientation edge keys
    if {$kind ne "row"} {
        continue
    }
    set count [llength $keys]
    if {$edge eq "west"} {
        set x $core_left
    } else {
        set x [expr {$core_right - $east_passage - $count * $macro_width - ($count - 1) * $macro_gap}]
    }
    if {$x < $core_left} {
        error [format "row %s needs %.1f um more core width" $name [expr {$core_left - $x}]]
    }
    foreach key $keys {
        set inst [find_macro $key]
        place_macro -macro_name [$inst getName] -location [list $x $band_bottom($name)] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend macro_boxes [list $x $band_bottom($name) [expr {$x + $macro_width}] $band_top($name)]
        puts [format "macro %-40s row %s %s at (%.2f, %.2f)" [$inst getName] $name $orientation $x $band_bottom($name)]
        set x [expr {$x + $macro_width + $macro_gap}]
    }
}

# CHANNEL BLOCKAGES
# The placer fills the gaps between macros of a row, and global routes then overflow at their
# mouths. Soft blockages keep the global placer out and still let buffers in.
foreach box $macro_boxes {
    lassign $box left bottom right top
    foreach other $macro_boxes {
        lassign $other other_left other_bottom
        if {$other_bottom == $bottom && $other_left > $right && $other_left - $right <= 2 * $macro_gap} {
            set blockage [odb::dbBlockage_create $block \
                [expr {round($right * $dbu)}] [expr {round($bottom * $dbu)}] \
                [expr {round($other_left * $dbu)}] [expr {round($top * $dbu)}]]
            $blockage setSoft
        }
    }
}

# TAPS
# Rows are cut around the macros and their halos, so the halo is free of standard cells.
tapcell -tapcell_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
set core_clock_x [expr {$die_width / 2}]
set west_pins {}
set east_pins {}
set ring_pins {}
set scan_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob -- $name {
        pix_* { lappend west_pins $name }
        ch_* { lappend east_pins $name }
        ring_* { lappend ring_pins $name }
        scan_* { lappend scan_pins $name }
    }
}
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.2f-%.2f" $band_bottom(F) $band_top(L)]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.2f-%.2f" $band_bottom(C) $band_top(C)]
set_io_pin_constraint -pin_names core_clk -region [format "bottom:%.2f-%.2f" [expr {$core_clock_x - 2}] [expr {$core_clock_x + 2}]]
set_io_pin_constraint -pin_names core_rst_n -region [format "bottom:%.2f-%.2f" [expr {$core_clock_x - 40}] [expr {$core_clock_x - 10}]]
lassign $ring_pin_span from to
set_io_pin_constraint -pin_names $ring_pins -region [format "bottom:%.2f-%.2f" [expr {$core_clock_x + $from}] [expr {$core_clock_x + $to}]]
lassign $scan_pin_span from to
set_io_pin_constraint -pin_names $scan_pins -region [format "bottom:%.2f-%.2f" [expr {$core_clock_x + $from}] [expr {$core_clock_x + $to}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# POWER GRID
source flow/pdn.tcl

# RESERVED TRACKS
source flow/reserved_tracks.tcl

# REPORT
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report [format "core outline  %s" $outline_source]
puts $report [format "die           %.2f x %.2f um" $die_width $die_height]
puts $report [format "core          %.2f x %.2f um at (%.2f, %.2f)" $core_width $core_height $core_left $core_bottom]
puts $report [format "aspect ratio  %.3f" [expr {$core_width / $core_height}]]
puts $report ""
foreach band $bands {
    set name [lindex $band 1]
    puts $report [format "%-5s %-2s %8.2f to %8.2f um, %7.2f um" [lindex $band 0] $name \
        $band_bottom($name) $band_top($name) [expr {$band_top($name) - $band_bottom($name)}]]
}
close $report

write_db $::env(OUTPUT_DB)
