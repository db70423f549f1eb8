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

# COLUMN POSITIONS
set macro [$db findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]

set fixed_width 0.0
foreach item $columns {
    lassign $item kind name size
    if {$kind eq "column"} {
        set fixed_width [expr {$fixed_width + $macro_width + 2 * $macro_halo}]
    } elseif {$size ne ""} {
        set fixed_width [expr {$fixed_width + $size}]
    }
}
set last_strip [expr {$core_width - $fixed_width}]
if {$last_strip < 0} {
    error [format "columns and strips need %.1f um more core width" [expr {-$last_strip}]]
}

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

# MACRO PLACEMENT
# A column is centred in the core height, with its top macro's top edge moved to the nearest point
# of the 6.9 um grid. The pitches are multiples of 6.9 um, so every top edge stays on the grid.
set x $core_left
set macro_boxes {}
set spans {}
foreach item $columns {
    lassign $item kind name size
    if {$kind eq "strip"} {
        set width [expr {$size eq "" ? $last_strip : $size}]
        lappend spans [list strip $name $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
        continue
    }
    set pitches [lindex $item 3]
    set macros [lindex $item 2]
    set height [expr {$macro_height}]
    foreach pitch $pitches {
        set height [expr {$height + $pitch}]
    }
    set top [expr {$core_bottom + ($core_height + $height) / 2}]
    set top [expr {round(($top - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
    set left [expr {round(($x + $macro_halo) / $site_width) * $site_width}]
    lappend spans [list column $name [expr {$left - $macro_halo}] [expr {$left + $macro_width + $macro_halo}]]
    foreach {key orientation} $macros pitch [concat $pitches 0] {
        set inst [find_macro $key]
        set bottom [expr {$top - $macro_height}]
        place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend macro_boxes [list $left $bottom [expr {$left + $macro_width}] $top]
        puts [format "macro %-40s column %s %s at (%.2f, %.2f)" [$inst getName] $name $orientation $left $bottom]
        set top [expr {$top - $pitch}]
    }
    set x [expr {$left + $macro_width + $macro_halo}]
    set column_boxes($name) [lrange $macro_boxes end-[expr {[llength $macros] / 2 - 1}] end]
}

# CHANNEL BLOCKAGES
# Soft blockages keep the global placer out of the listed channels and still let buffers in.
foreach channel $soft_channels {
    lassign $channel name number
    lassign [lindex $column_boxes($name) [expr {$number - 1}]] left upper_bottom right
    lassign [lindex $column_boxes($name) $number] - - - lower_top
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($lower_top * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($upper_bottom * $dbu)}]]
    $blockage setSoft
    puts [format "soft blockage over channel %d of column %s, y %.2f to %.2f um" $number $name $lower_top $upper_bottom]
}

# Strips and columns are kept in the database for the later stages.
foreach span $spans {
    lassign $span kind name left right
    odb::dbStringProperty_create $block "${kind}_${name}" [format "%.3f %.3f" $left $right]
}

# TAPS
# Rows are cut around the macros and their halos, so the halo is free of standard cells.
tapcell -tapcell_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every port but core_clk keeps the place it had in release 1.2, from the generated list. core_clk
# moves under the clock root at the lane strip's west edge.
source flow/pin_places.tcl
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "port $name has no place in flow/pin_places.tcl"
    }
}
set_io_pin_constraint -pin_names core_clk -region [format "bottom:%.2f-%.2f" [expr {$core_clock_pin_x - 2}] [expr {$core_clock_pin_x + 2}]]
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
foreach span $spans {
    lassign $span kind name left right
    puts $report [format "%-6s %-10s x %8.2f to %8.2f um, %7.2f um" $kind $name $left $right [expr {$right - $left}]]
}
puts $report ""
foreach box [lsort -real -index 0 $macro_boxes] {
    lassign $box left bottom right top
    puts $report [format "macro  x %8.2f to %8.2f  y %8.2f to %8.2f um" $left $right $bottom $top]
}
close $report

write_db $::env(OUTPUT_DB)
