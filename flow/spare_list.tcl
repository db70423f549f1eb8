# SPARE CELLS
# A spare is named spare_GROUP_uNN, and its group's tie cell spare_GROUP_tie drives the nets
# spare_GROUP_low and spare_GROUP_high.
proc spare_group {inst} {
    if {[regexp {^(spare_.+)_(u[0-9]+|tie)$} [$inst getName] - group]} {
        return $group
    }
    return ""
}

proc spare_insts {block} {
    set spares {}
    foreach inst [$block getInsts] {
        if {[spare_group $inst] ne ""} {
            lappend spares $inst
        }
    }
    return $spares
}

# One line a spare: name, cell, lower left corner in um, orientation, placement status and
# dont_touch. Each stage from the spares' creation on writes one, so that every stage can be
# compared with the one before.
proc write_spare_list {block path} {
    set dbu [$block getDbUnitsPerMicron]
    set lines {}
    foreach inst [spare_insts $block] {
        lassign [$inst getLocation] x y
        lappend lines [format "%s %s %.3f %.3f %s %s %d" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [$inst getPlacementStatus] \
            [$inst isDoNotTouch]]
    }
    set channel [open $path w]
    puts $channel [join [lsort $lines] \n]
    close $channel
    puts "spare cells: [llength $lines] listed in [file tail $path]"
}

proc write_stage_spare_list {} {
    global block
    write_spare_list $block $::env(REPORT_DIR)/spares_[file rootname [file tail $::env(OUTPUT_DB)]].txt
}
