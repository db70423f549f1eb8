source flow/load.tcl

# CONE FILE
set channel [open $::env(CONE_FILE)]
set cone_lines [split [string trim [read $channel]] "\n"]
close $channel
set boundary_nets [dict create]
set gates {}
set registers {}
foreach line $cone_lines {
    switch [lindex $line 0] {
        boundary { dict set boundary_nets [lindex $line 1] [lrange $line 2 end] }
        gate { lappend gates [lrange $line 1 end] }
        register { lappend registers [lrange $line 1 end] }
        default { error "cone file: cannot read '$line'" }
    }
}
if {![llength $registers] || ![llength $gates]} {
    error "cone file $::env(CONE_FILE) names no registers or no gates"
}

# CHANGED REGISTERS
set data_pins {}
foreach register $registers {
    lassign $register name pin cone_net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "changed register $name is missing from the database"
    }
    if {![[$inst getMaster] isSequential] || [$inst findITerm $pin] eq "NULL"} {
        error "$name ([[$inst getMaster] getName]) is no register with a $pin pin"
    }
    lappend data_pins [list [$inst findITerm $pin] $cone_net]
}

# BOUNDARY SIGNALS
# Each signal that enters the cone is the net of the same register, macro pin or port in the
# database, whatever that net is called there.
set signal_net [dict create]
dict for {signal source} $boundary_nets {
    lassign $source kind name pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
        set inst [$block findInst $name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        set net [expr {$iterm eq "NULL" || ![$iterm isOutputSignal] ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} {
        error "boundary signal $signal has no driver [join [lrange $source 1 end] /] in the database"
    }
    dict set signal_net $signal $net
}

# NEW GATES AND NETS
set changed_nets [dict create]
set added {}
foreach gate $gates {
    set connections [lassign $gate name master_name netlist_name]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "cannot add $name: no master $master_name, or the name is taken"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin signal} $connections {
        if {[dict exists $signal_net $signal]} {
            set net [dict get $signal_net $signal]
        } else {
            set net [$block findNet $signal]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $signal]
            }
        }
        [$inst findITerm $pin] connect $net
        dict set changed_nets [$net getName] 1
    }
    lappend added [list $name $master_name $netlist_name]
}

# REGISTER INPUTS
set old_nets {}
foreach entry $data_pins {
    lassign $entry iterm cone_net
    set net [$block findNet $cone_net]
    if {$net eq "NULL"} {
        error "no cone net $cone_net drives [[$iterm getInst] getName]"
    }
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}

# SWEEP
# Only gates that the new inputs left without a load are taken out, starting from the registers'
# old input nets. Registers, macros, tie cells and held cells stay, loaded or not.
proc has_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    expr {[llength [$net getBTerms]] > 0}
}

proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
        return 0
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
            return 0
        }
    }
    expr {$inputs > 0}
}

set removed {}
set pending $old_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[has_load $net]} {
        dict set changed_nets [$net getName] 1
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![sweepable $inst]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [lsearch -exact $pending [$input getNet]] < 0} {
                lappend pending [$input getNet]
            }
        }
        set box [$inst getBBox]
        lappend removed [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] \
            [$box yMax] old_cone_gate]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
    } else {
        dict set changed_nets [$net getName] 1
    }
}
global_connect

puts "eco cone: [llength $added] gates added on [llength $data_pins] registers, [llength $removed] gates swept,\
    [dict size $changed_nets] nets changed"

# CHANGE LISTS
proc write_list {path entries} {
    set channel [open $path w]
    foreach entry $entries {
        puts $channel $entry
    }
    close $channel
}
write_list $::env(ADDED_CELLS) [lmap entry $added { list {*}$entry new_cone_gate }]
write_list $::env(SWEPT_CELLS) $removed
write_list $::env(CHANGED_NETS) [lsort [dict keys $changed_nets]]

write_db $::env(OUTPUT_DB)
