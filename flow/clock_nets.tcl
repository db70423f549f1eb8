# CLOCK TRUNK NETS
# From each clock port the network is walked through buffers, inverters and clock gates. A net that
# drives a register or macro clock pin is a leaf net and may use any signal layer. Every other net
# of the network is trunk, down to the nets into the last buffer stage, and is held to the clock
# layers.
proc clock_tree_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        return 1
    }
    set name [$master getName]
    expr {[string match *__clkbuf_* $name] || [string match *__buf_* $name] || [string match *__bufbuf_* $name] \
        || [string match *__clkinv_* $name] || [string match *__inv_* $name] || [string match *__bufinv_* $name]}
}

proc clock_trunk_nets {} {
    global block
    set trunk {}
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend pending [[$block findBTerm [get_full_name $source]] getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set below {}
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![clock_tree_cell $inst]} {
                set leaf 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend below [$output getNet]
                }
            }
        }
        if {!$leaf} {
            lappend trunk $net
        }
        lappend pending {*}$below
    }
    return $trunk
}

# GATE TEST ENABLE TREE
# The clock gates' test enables have a buffer tree of their own from a root beside the scan_en port
# (flow/cts.tcl). Its nets above the last buffer stage cross the die to gates early in the clock
# tree, and are held to the clock layers as well. Returns the tree's nets and cells.
proc gate_enable_tree {} {
    global block
    set root [$block findInst gate_test_enable_root_1_buffer]
    if {$root eq "NULL"} {
        return [list {} {} {}]
    }
    set trunk {}
    set leaves {}
    set cells [list $root]
    set pending {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set below {}
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCE" || ![clock_tree_cell $inst]} {
                set leaf 1
                continue
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend below [$output getNet]
                }
            }
        }
        if {$leaf} {
            lappend leaves $net
        } else {
            lappend trunk $net
        }
        lappend pending {*}$below
    }
    list $trunk $leaves $cells
}

# The layer range is set through the tool's own hook, which reads trunk_nets and clock_layers.
proc hold_trunk_layers {} {
    global clock_layers
    set trunk_nets [clock_trunk_nets]
    set clock_count [llength $trunk_nets]
    lappend trunk_nets {*}[lindex [gate_enable_tree] 0]
    source $::env(TRUNK_LAYER_HOOK)
    puts "clock trunk: $clock_count nets and [expr {[llength $trunk_nets] - $clock_count}] nets of the gate test\
        enable tree held to [join $clock_layers -]"
}
