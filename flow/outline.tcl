set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# MEASURED AREA
# Flops are counted at the size of their scan twins, which replace them after the floorplan. Taps
# take one tap cell per tap distance of each row, from both sides of the checkerboard.
set channel [open $::env(LIST_DIR)/scan_equivalents.txt]
set scan_twin [regexp -all -inline {\S+} [read $channel]]
close $channel
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap [$db findMaster $tap_master]
set tap_share [expr {[$tap getWidth] / double($dbu) / (2 * $tap_distance)}]

# CORE SIZE
set outline $::env(CORE_OUTLINE)
if {$outline eq "first_cut"} {
    lassign $first_cut_core core_width core_height
    set outline_source "first cut"
} elseif {$outline eq "measured"} {
    set core_area [expr {($macro_area + $cell_area) / ($target_utilization - $tap_share)}]
    set core_width [expr {sqrt($core_area * $target_aspect)}]
    set core_height [expr {$core_width / $target_aspect}]
    set outline_source "measured"
} elseif {[scan $outline {%fx%f} core_width core_height] == 2} {
    set outline_source "frozen"
} else {
    error "CORE_OUTLINE must be first_cut, measured or WIDTHxHEIGHT in um, not '$outline'"
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

puts [format "core outline: %s, %.2f x %.2f um" $outline_source $core_width $core_height]
puts [format "measured area: macros %.0f um2, cells %.0f um2 with scan flops, taps %.1f%% of rows" \
    $macro_area $cell_area [expr {100 * $tap_share}]]
