source flow/load_corners.tcl
source flow/padding.tcl
source flow/clock_nets.tcl
set db [ord::get_db]

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that no port meets logic directly. The
# clock ports are left to the trunk's entry buffer and the ring clock's tree.
buffer_ports -inputs -outputs
detailed_placement

# PLACES AND BUFFERS
proc is_clock_gate {inst} {
    expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}
}

proc box_centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc place_at {inst point} {
    global dbu
    lassign $point x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# A new buffer takes over the given loads of a net and is driven by it. Returns its input pin and
# its output net. The buffer is named after its net with _buffer added, since a net that has the
# name of an instance reads in a SPEF as pins of that instance.
proc drive_with_buffer {net loads master_name name point} {
    global block db
    set master [$db findMaster $master_name]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    place_at $buffer $point
    list $input $output
}

# CORE CLOCK SINKS
# Registers and macro clock pins are the sinks. A register behind a clock gate is counted where it
# stands, with its gate.
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst]} {
        lappend sinks [list {*}[box_centre [$iterm getBBox]] $iterm ""]
        continue
    }
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$gated isInputSignal]} {
            lappend sinks [list {*}[box_centre [$gated getBBox]] $gated $inst]
        }
    }
}
puts "core clock: [llength $sinks] sinks"

# AREAS
# The sinks are cut at the median of the longer side of their box into areas of equal count.
# Within an area the registers are first cut into bands wherever their rows leave a wide gap,
# which is where a macro row lies between them. In each band, groups of at most a set count start
# from the same kind of cuts and then move to the nearest of their centroids for a few rounds. A
# group also spans no more than a set width along its band.
proc split_sinks {sinks parts} {
    if {$parts <= 1} {
        return [list $sinks]
    }
    set xs [lsort -real [lmap sink $sinks { lindex $sink 0 }]]
    set ys [lsort -real [lmap sink $sinks { lindex $sink 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $sinks]
    set low_parts [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $low_parts / $parts}]
    concat [split_sinks [lrange $sorted 0 $cut-1] $low_parts] \
        [split_sinks [lrange $sorted $cut end] [expr {$parts - $low_parts}]]
}

proc split_bands {sinks gap} {
    set bands {}
    set band {}
    set last {}
    foreach sink [lsort -real -index 1 $sinks] {
        if {$last ne "" && [lindex $sink 1] - $last > $gap} {
            lappend bands $band
            set band {}
        }
        lappend band $sink
        set last [lindex $sink 1]
    }
    if {[llength $band]} {
        lappend bands $band
    }
    return $bands
}

proc cluster_sinks {sinks parts rounds} {
    set centres [lmap group [split_sinks $sinks $parts] { centroid $group }]
    for {set round 0} {$round < $rounds} {incr round} {
        set groups [lrepeat [llength $centres] {}]
        foreach sink $sinks {
            lassign $sink x y
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lset groups $best [linsert [lindex $groups $best] end $sink]
        }
        set groups [lsearch -all -inline -not -exact $groups {}]
        set centres [lmap group $groups { centroid $group }]
    }
    return $groups
}

# FLOORPLAN SPACES
# A sink belongs to the strip or the column channel that it stands in. Groups and regions never
# mix two spaces, so that no local or region wire has to find its way round a macro column.
set spaces {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
foreach item $columns {
    lassign $item kind name
    set property [odb::dbStringProperty_find $block ${kind}_$name]
    if {$property eq "NULL"} {
        error "the floorplan left no $kind $name in the database"
    }
    lappend spaces [list ${kind}_$name {*}[$property getValue]]
}

proc space_of {x y} {
    global spaces macro_boxes
    foreach space $spaces {
        lassign $space name left right
        if {$x >= $left && $x < $right} {
            if {[string match strip_* $name]} {
                return $name
            }
            set above 0
            foreach box $macro_boxes {
                lassign $box box_left box_bottom box_right
                if {$box_left >= $left && $box_right <= $right && $box_bottom > $y} {
                    incr above
                }
            }
            return ${name}_$above
        }
    }
    return outside
}

proc by_space {points} {
    set found [dict create]
    foreach point $points {
        dict lappend found [space_of {*}[lrange $point 0 1]] $point
    }
    dict values $found
}

# A point inside a macro or its halo moves to the nearest place outside them.
proc free_point {point} {
    global macro_boxes macro_halo
    lassign $point x y
    foreach box $macro_boxes {
        lassign $box left bottom right top
        set left [expr {$left - $macro_halo - 1}]
        set bottom [expr {$bottom - $macro_halo - 1}]
        set right [expr {$right + $macro_halo + 1}]
        set top [expr {$top + $macro_halo + 1}]
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -real -index 0 $moves] 0] - x y
        }
    }
    list $x $y
}

# RAISED GATES
# A gate above more registers than a set count is raised to the region level: its registers get
# plain local drivers, grouped into regions of their own, and a copy of the gate stands in place
# of each such region's buffer. While the gate is closed, the local drivers and their wires below
# it are still. Smaller gates are copied into every local group that holds their registers.
set raised_gates [dict create]
set gate_sinks [dict create]
foreach sink $sinks {
    set gate [lindex $sink 3]
    if {$gate ne ""} {
        dict incr gate_sinks $gate
    }
}
dict for {gate count} $gate_sinks {
    if {$count >= $clock_raised_gate_sinks} {
        dict set raised_gates $gate {}
        puts "raised clock gate [$gate getName]: $count sinks"
    }
}

# LOCAL DRIVERS
# In each group the ungated registers get a buffer and each clock gate a copy of its own, at the
# centroid of what it drives. The original gate serves the first group that needs it. A gated
# register is then no deeper in the tree than a free one. A raised gate's registers get a buffer
# whose input the gate's region copy drives later. A macro clock pin gets a buffer of its own
# beside it, or its port gate there, since a local tree would reach across the macro to it.
set copies 0
set gate_used [dict create]
set local_nets {}

proc local_drivers {name sinks} {
    global clock_net clock_trunk_buffer block copies gate_used local_nets raised_gates
    set free {}
    set gated [dict create]
    foreach sink $sinks {
        lassign $sink x y iterm gate
        if {$gate eq ""} {
            lappend free $sink
        } else {
            dict lappend gated $gate $sink
        }
    }

    set inputs {}
    if {[llength $free]} {
        lassign [drive_with_buffer $clock_net [lmap sink $free { lindex $sink 2 }] $clock_trunk_buffer \
            ${name}_free [centroid $free]] input output
        lappend inputs $input
        lappend local_nets $output
    }
    dict for {gate members} $gated {
        if {[dict exists $raised_gates $gate]} {
            lassign [drive_with_buffer $clock_net [lmap member $members { lindex $member 2 }] \
                $clock_trunk_buffer "[$gate getName]_${name}_local" [centroid $members]] input output
            dict lappend raised_gates $gate $input
            lappend local_nets $output
            continue
        }
        if {![dict exists $gate_used $gate]} {
            dict set gate_used $gate 1
            set copy $gate
            set output [[$gate findITerm GCLK] getNet]
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$name"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set output [odb::dbNet_create $block "[$gate getName]_${name}_gated"]
            $output setSigType CLOCK
            [$copy findITerm GCLK] connect $output
            foreach member $members {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $output
            }
            incr copies
        }
        place_at $copy [centroid $members]
        lappend inputs [$copy findITerm CLK]
        lappend local_nets $output
    }
    return $inputs
}

# The registers of a small gate count as one unit when the sinks are cut into areas, weighted by
# their number, so that no area boundary runs through them. A gate whose registers span more than
# one group's span or count, such as a merge queue entry's column, is cut along the longer side of
# its box into the fewest pieces of equal count that each fit, and each piece is a unit.
proc gate_pieces {members} {
    global clock_group_sinks clock_group_span
    set xs [lsort -real [lmap sink $members { lindex $sink 0 }]]
    set ys [lsort -real [lmap sink $members { lindex $sink 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $members]
    set count [llength $sorted]
    for {set parts 1} {$parts <= 4} {incr parts} {
        set pieces {}
        set fits 1
        for {set part 0} {$part < $parts} {incr part} {
            set piece [lrange $sorted [expr {$count * $part / $parts}] [expr {$count * ($part + 1) / $parts - 1}]]
            set xs [lsort -real [lmap sink $piece { lindex $sink 0 }]]
            set ys [lsort -real [lmap sink $piece { lindex $sink 1 }]]
            set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
            if {[llength $piece] > $clock_group_sinks || $span > $clock_group_span} {
                set fits 0
                break
            }
            lappend pieces $piece
        }
        if {$fits} {
            return $pieces
        }
    }
    lmap sink $members { list $sink }
}

proc unit_sinks {sinks} {
    global raised_gates
    set by_gate [dict create]
    set units {}
    foreach sink $sinks {
        lassign $sink x y iterm gate
        if {$gate ne "" && ![dict exists $raised_gates $gate] && ![[[$iterm getInst] getMaster] isBlock]} {
            dict lappend by_gate $gate $sink
        } else {
            lappend units [list $x $y [list $sink]]
        }
    }
    dict for {gate members} $by_gate {
        foreach piece [gate_pieces $members] {
            lappend units [list {*}[centroid $piece] $piece]
        }
    }
    return $units
}

proc split_units {units parts} {
    if {$parts <= 1} {
        return [list [concat {*}[lmap unit $units { lindex $unit 2 }]]]
    }
    set xs [lsort -real [lmap unit $units { lindex $unit 0 }]]
    set ys [lsort -real [lmap unit $units { lindex $unit 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $units]
    set total 0
    foreach unit $sorted {
        incr total [llength [lindex $unit 2]]
    }
    set low_parts [expr {$parts / 2}]
    set target [expr {$total * $low_parts / double($parts)}]
    set weight 0
    set cut 0
    foreach unit $sorted {
        if {$weight >= $target} {
            break
        }
        incr weight [llength [lindex $unit 2]]
        incr cut
    }
    concat [split_units [lrange $sorted 0 $cut-1] $low_parts] \
        [split_units [lrange $sorted $cut end] [expr {$parts - $low_parts}]]
}

# A small gate whose registers fell into several groups of a band has them moved to the group that
# holds most of them, so that it gets one copy there. The merge queue's entries stand in compact
# columns, and each entry's registers would otherwise be cut among the groups that cover it. A
# register moves only while the group's box stays within a group's span (or its own, if wider),
# nearest first, so that one far register never drags a local tree across a strip or channel; one
# left behind gets a copy of its gate in its own group.
proc span_of {box} {
    lassign $box x0 y0 x1 y1
    expr {$x1 - $x0 + $y1 - $y0}
}

proc grow_box {box x y} {
    lassign $box x0 y0 x1 y1
    list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]
}

proc gather_gates {groups} {
    global raised_gates clock_group_span
    set counts [dict create]
    set index 0
    foreach group $groups {
        foreach sink $group {
            set gate [lindex $sink 3]
            if {$gate ne "" && ![dict exists $raised_gates $gate]} {
                dict incr counts [list $gate $index]
            }
        }
        incr index
    }
    set home [dict create]
    dict for {key count} $counts {
        lassign $key gate index
        if {![dict exists $home $gate] || $count > [lindex [dict get $home $gate] 1]} {
            dict set home $gate [list $index $count]
        }
    }
    set boxes {}
    set centres {}
    foreach group $groups {
        lassign [lindex $group 0] x y
        set box [list $x $y $x $y]
        foreach sink $group {
            set box [grow_box $box {*}[lrange $sink 0 1]]
        }
        lappend boxes $box
        lappend centres [centroid $group]
    }
    set gathered $groups
    set moves {}
    set index 0
    foreach group $groups {
        set position 0
        foreach sink $group {
            set gate [lindex $sink 3]
            if {[dict exists $home $gate] && [lindex [dict get $home $gate] 0] != $index} {
                set target [lindex [dict get $home $gate] 0]
                lassign [lindex $centres $target] cx cy
                lappend moves [list [expr {abs([lindex $sink 0] - $cx) + abs([lindex $sink 1] - $cy)}] $index \
                    $position $target]
            }
            incr position
        }
        incr index
    }
    set left [lrepeat [llength $groups] {}]
    foreach move [lsort -real -index 0 $moves] {
        lassign $move distance from position target
        set sink [lindex $groups $from $position]
        set box [lindex $boxes $target]
        set grown [grow_box $box {*}[lrange $sink 0 1]]
        if {[span_of $grown] <= max([span_of $box], $clock_group_span)} {
            lset boxes $target $grown
            lset gathered $target [linsert [lindex $gathered $target] end $sink]
            lset left $from [linsert [lindex $left $from] end $position]
        }
    }
    set index 0
    foreach positions $left {
        foreach position [lsort -integer -decreasing $positions] {
            lset gathered $index [lreplace [lindex $gathered $index] $position $position]
        }
        incr index
    }
    lsearch -all -inline -not -exact $gathered {}
}

# Each area's local drivers are cut into bands again and grouped by place into regions of a few
# drivers, so that one region buffer never drives wires across a macro row.
set region_plans {}
set area 0
foreach area_sinks [split_units [unit_sinks $sinks] $clock_areas] {
    incr area
    set registers {}
    set inputs {}
    foreach sink $area_sinks {
        set iterm [lindex $sink 2]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set gate [lindex $sink 3]
            if {$gate ne ""} {
                # Each macro port has a gate of its own, which goes beside the pin.
                dict set gate_used $gate 1
                place_at $gate [lrange $sink 0 1]
                lappend inputs [$gate findITerm CLK]
                continue
            }
            set name clock_macro_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]
            lappend inputs [lindex [drive_with_buffer $clock_net [list $iterm] $clock_pad_buffer $name \
                [lrange $sink 0 1]] 0]
        } else {
            lappend registers $sink
        }
    }
    set group 0
    foreach band [concat {*}[lmap space [by_space $registers] { split_bands $space $clock_band_gap }]] {
        set xs [lsort -real [lmap sink $band { lindex $sink 0 }]]
        set parts [expr {int(ceil(max([llength $band] / double($clock_group_sinks), \
            ([lindex $xs end] - [lindex $xs 0]) / $clock_group_span)))}]
        foreach group_sinks [gather_gates [cluster_sinks $band $parts $clock_cluster_rounds]] {
            lappend inputs {*}[local_drivers clock_group${area}_[incr group] $group_sinks]
        }
    }

    set points [lmap input $inputs { list {*}[box_centre [[$input getInst] getBBox]] $input }]
    set region 0
    foreach band [concat {*}[lmap space [by_space $points] { split_bands $space $clock_band_gap }]] {
        set parts [expr {int(ceil([llength $band] / double($clock_region_drivers)))}]
        foreach cluster [cluster_sinks $band $parts $clock_cluster_rounds] {
            lappend region_plans [list clock_region${area}_[incr region] [centroid $cluster] \
                [lmap point $cluster { lindex $point 2 }]]
        }
    }
}

# Each raised gate's local drivers are grouped by place into regions as above. The gate itself
# serves the first region and a copy of the stronger master each further one. A raised region goes
# into the plan list right after the nearest ordinary region, so that it joins that region's fanout
# group, and its gate is placed with the trunk below.
proc nearest_plan {plans point} {
    lassign $point x y
    set best 0
    set best_distance Inf
    set index 0
    foreach plan $plans {
        lassign [lindex $plan 1] px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

set raised_regions 0
set raised_copies {}
dict for {gate inputs} $raised_gates {
    set points [lmap input $inputs { list {*}[box_centre [[$input getInst] getBBox]] $input }]
    set region 0
    foreach band [concat {*}[lmap space [by_space $points] { split_bands $space $clock_band_gap }]] {
        set parts [expr {int(ceil([llength $band] / double($clock_raised_region_drivers)))}]
        foreach cluster [cluster_sinks $band $parts $clock_cluster_rounds] {
            set point [centroid $cluster]
            set name "[$gate getName]_region[incr region]"
            if {$region == 1} {
                set copy $gate
                $copy swapMaster [$db findMaster $clock_raised_gate_master]
                set output [[$copy findITerm GCLK] getNet]
            } else {
                set copy [odb::dbInst_create $block [$db findMaster $clock_raised_gate_master] $name]
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set output [odb::dbNet_create $block "${name}_gated"]
                $output setSigType CLOCK
                [$copy findITerm GCLK] connect $output
                incr copies
            }
            foreach point_input $cluster {
                set input [lindex $point_input 2]
                $input disconnect
                $input connect $output
            }
            place_at $copy $point
            lappend raised_copies $copy
            set plan [list clock_raised[incr raised_regions] $point [list [$copy findITerm CLK]] raised]
            set after [nearest_plan $region_plans $point]
            set region_plans [linsert $region_plans [expr {$after + 1}] $plan]
        }
    }
}
puts "clock gates: $copies copies, [dict size $raised_gates] raised in $raised_regions regions,\
    [llength $local_nets] local drivers in [llength $region_plans] regions"

# TRUNK
# The entry buffer stands just north of the core_clk pin and drives the root straight north of it,
# at the die's middle height. The pin sits at the lane strip's west edge, so the root is as far
# from the front-end column's west edge as from the east corners. The root feeds a driver for each group of nearby regions, which sends one long
# wire out to the group's fanout buffer. Beside that, each region has a driver with a wire of its
# own out to the region buffer. Every buffer so drives either one long wire or short ones, and
# only one wire for each group leaves the centre through the gaps of the macro rows.
set all_inputs [concat {*}[lmap plan $region_plans { lindex $plan 2 }]]
lassign [box_centre [$clock_port getBBox]] pin_x pin_y
set entry [lindex [drive_with_buffer $clock_net $all_inputs $clock_trunk_buffer clock_entry \
    [list $pin_x [expr {$pin_y + $clock_entry_offset}]]] 1]
set centre [list $pin_x [lindex [box_centre [$block getDieArea]] 1]]
set root [lindex [drive_with_buffer $entry $all_inputs $clock_trunk_buffer clock_root $centre] 1]

proc toward {from to distance} {
    lassign $from x0 y0
    lassign $to x1 y1
    set step [expr {min(1.0, $distance / max(hypot($x1 - $x0, $y1 - $y0), 1.0))}]
    list [expr {$x0 + ($x1 - $x0) * $step}] [expr {$y0 + ($y1 - $y0) * $step}]
}

set per_fanout [expr {int(ceil([llength $region_plans] / double($clock_fanouts)))}]
for {set fanout 0} {$fanout < $clock_fanouts} {incr fanout} {
    set first [expr {$fanout * $per_fanout}]
    set plans [lrange $region_plans $first [expr {$first + $per_fanout - 1}]]
    set inputs [concat {*}[lmap plan $plans { lindex $plan 2 }]]
    set fanout_point [free_point [centroid [lmap plan $plans { lindex $plan 1 }]]]
    set driver_net [lindex [drive_with_buffer $root $inputs $clock_trunk_buffer \
        clock_fanout${fanout}_driver [free_point [toward $centre $fanout_point $clock_driver_offset]]] 1]
    set fanout_net [lindex [drive_with_buffer $driver_net $inputs $clock_trunk_buffer clock_fanout$fanout \
        $fanout_point] 1]
    foreach plan $plans {
        lassign $plan name point inputs kind
        set driver_point [free_point [toward $fanout_point $point $clock_driver_offset]]
        if {$kind eq "raised"} {
            # A raised gate's copy stands where the region driver would, beside the fanout buffer,
            # and drives only a buffer of the driver's size next to it. That buffer sends the long
            # wire out to the region's local drivers. The gate is then as deep as a region driver,
            # and while it is closed, the long wire is still as well.
            set gate [[lindex $inputs 0] getInst]
            place_at $gate $driver_point
            set gated_net [[$gate findITerm GCLK] getNet]
            set loads [lmap iterm [$gated_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            drive_with_buffer $gated_net $loads $clock_trunk_buffer $name $driver_point
            continue
        }
        set region_driver [lindex [drive_with_buffer $fanout_net $inputs $clock_trunk_buffer \
            ${name}_driver $driver_point] 1]
        drive_with_buffer $region_driver $inputs $clock_trunk_buffer $name $point
    }
}
detailed_placement

# LOCAL TREES
set local_names [lmap net $local_nets { $net getName }]
clock_tree_synthesis -clk_nets [concat $local_names ring_clk] -buf_list $clock_tree_buffers \
    -root_buf $clock_trunk_buffer {*}$::env(TREE_BUILDER_OPTIONS)
estimate_parasitics -placement

# LATENCY MATCHING
# Every local tree is measured from the pin to its latest sink at the slow corner. A tree that
# ends early gets padding buffers in front of its local driver until it ends within the window
# of the latest tree as first built. The target stays fixed and a tree is never padded past the
# window, so the rounds cannot chase each other upwards.
proc tree_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![clock_tree_cell $inst]} {
            lappend found [sta::db_to_sta_pin $iterm]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[tree_sinks [$output getNet]]
            }
        }
    }
    return $found
}

proc driver_output {input} {
    foreach iterm [[$input getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc tree_latency {sinks} {
    set latest 0.0
    foreach pin $sinks {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

# A raised gate's copy drives several local drivers whose trees differ in depth, so each of those
# local drivers is matched on its own, and its padding goes below the gate.
set match_inputs {}
foreach input $all_inputs {
    if {[lsearch -exact $raised_copies [$input getInst]] < 0} {
        lappend match_inputs $input
    }
}
dict for {gate inputs} $raised_gates {
    lappend match_inputs {*}$inputs
}
set groups [lmap input $match_inputs { list $input [tree_sinks [driver_output $input]] }]
set pads 0
set target ""
for {set round 1} {$round <= $clock_match_rounds} {incr round} {
    set latencies [lmap group $groups { tree_latency [lindex $group 1] }]
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}$latencies]
        # The latest trees as first built set the target: name them in the log.
        set ranked [lsort -real -decreasing -index 1 [lmap group $groups latency $latencies {
            list [[[lindex $group 0] getInst] getName] $latency }]]
        foreach entry [lrange $ranked 0 9] {
            puts [format "latest tree: %.3f ns from %s" [lindex $entry 1] [lindex $entry 0]]
        }
    }
    set added 0
    foreach group $groups latency $latencies {
        set short [expr {$target - $latency}]
        if {$short <= $clock_match_window} {
            continue
        }
        set input [lindex $group 0]
        set point [box_centre [[$input getInst] getBBox]]
        set count [expr {int(($short + $clock_match_window) / $clock_pad_delay)}]
        for {} {$count > 0} {incr count -1} {
            set input [lindex [drive_with_buffer [$input getNet] [list $input] $clock_pad_buffer \
                clock_pad[incr pads] $point] 0]
            incr added
        }
    }
    puts [format "latency matching round %d: %.3f to %.3f ns, %d padding buffers" \
        $round [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $added]
    if {!$added} {
        break
    }
    estimate_parasitics -placement
}
detailed_placement

# TRUNK LAYERS
hold_trunk_layers

# PORT BUDGETS ON THE TREE
# The mode SDC is read again with the tree in place, so that at_mean_arrival gives each port
# budget a reference pin at the mean arrival of the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TEST ENABLE TREE OF THE CLOCK GATES
# The gates, copies included, leave the scan stitch's tree for one of their own, so that their
# test enables, spread over the whole die and early in the clock tree, get short nets with strong
# drivers: the pins are grouped by place under a buffer each, those buffers again in groups under
# stronger ones, up to one buffer beside the port. Stitch buffers left without loads are removed.
proc enable_level {nodes fanout master_name prefix} {
    global block db clock_cluster_rounds
    set master [$db findMaster $master_name]
    set parents {}
    set index 0
    set parts [expr {int(ceil([llength $nodes] / double($fanout)))}]
    foreach cluster [cluster_sinks $nodes $parts $clock_cluster_rounds] {
        set name "${prefix}_[incr index]"
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        foreach node $cluster {
            set iterm [lindex $node 2]
            $iterm disconnect
            $iterm connect $net
        }
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set point [centroid $cluster]
        place_at $buffer $point
        lappend parents [list {*}$point $input]
    }
    return $parents
}

# The raised gates' copies are earliest in the clock tree and get a shorter branch of their own.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set gate_enables {}
set raised_enables {}
set old_drivers {}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [$inst findITerm SCE] ne "NULL"} {
        set iterm [$inst findITerm SCE]
        lappend old_drivers [$iterm getNet]
        if {[lsearch -exact $raised_copies $inst] >= 0} {
            lappend raised_enables [list {*}[box_centre [$iterm getBBox]] $iterm]
        } else {
            lappend gate_enables [list {*}[box_centre [$iterm getBBox]] $iterm]
        }
    }
}
set nodes [enable_level $gate_enables $gate_enable_leaf_fanout $scan_enable_leaf_buffer gate_test_enable_0]
set level 0
while {[llength $nodes] > $gate_enable_fanout} {
    set nodes [enable_level $nodes $gate_enable_fanout $gate_enable_buffer gate_test_enable_[incr level]]
}
lappend nodes {*}[enable_level $raised_enables $gate_enable_raised_fanout $gate_enable_buffer gate_test_enable_raised]
# Beside the port a root buffer drives one chain of repeaters for each top node, along an L from
# the root to the node, one repeater a set span, so that no net of the tree spans the die with
# several loads and every long wire has a strong driver. The chains are built here, since the
# functional constraints hold scan_en and repair never sees them.
lassign [box_centre [[$block findBTerm $scan_enable_port] getBBox]] port_x port_y
set root_point [list $port_x [expr {$port_y + $clock_entry_offset}]]
proc along_l {from to distance} {
    lassign $from x0 y0
    lassign $to x1 y1
    set rise [expr {abs($y1 - $y0)}]
    if {$distance <= $rise} {
        return [list $x0 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
    }
    set run [expr {min($distance - $rise, abs($x1 - $x0))}]
    list [expr {$x0 + ($x1 > $x0 ? $run : -$run)}] $y1
}
set chain_tops {}
set repeaters 0
set index 0
foreach node $nodes {
    lassign $node x y
    set length [expr {abs($x - [lindex $root_point 0]) + abs($y - [lindex $root_point 1])}]
    set count [expr {max(1, int(ceil($length / $gate_enable_repeater_span)))}]
    set current $node
    incr index
    for {set step $count} {$step >= 1} {incr step -1} {
        set point [along_l $root_point [lrange $node 0 1] \
            [expr {$step == 1 ? $clock_driver_offset : ($step - 1) * $length / double($count)}]]
        set parent [lindex [enable_level [list $current] 1 $gate_enable_buffer \
            gate_test_enable_chain${index}_$step] 0]
        place_at [[lindex $parent 2] getInst] $point
        set current [list {*}$point [lindex $parent 2]]
        incr repeaters
    }
    lappend chain_tops $current
}
set root_nodes [enable_level [lmap top $chain_tops { list {*}$root_point [lindex $top 2] }] \
    [llength $chain_tops] $gate_enable_buffer gate_test_enable_root]
[lindex [lindex $root_nodes 0] 2] connect $enable_net
place_at [[lindex [lindex $root_nodes 0] 2] getInst] $root_point
puts "gate test enables: [llength $chain_tops] repeater chains with $repeaters repeaters"

set removed 0
set pending [lsort -unique $old_drivers]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq $enable_net} {
        continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "gate test enables: [llength $gate_enables] pins in [expr {$level + 2}] levels and [llength $raised_enables]\
    raised gates in 2, $removed stitch buffers removed"
detailed_placement
lassign [gate_enable_tree] enable_trunk enable_leaves enable_cells
set enable_chains [lsearch -all -inline -regexp [lmap net $enable_trunk { $net getName }] {^gate_test_enable_(chain|root)}]
set chain_cells [lsearch -all -inline -regexp [lmap inst $enable_cells { $inst getName }] {^gate_test_enable_(chain|root)}]
set_dont_touch [lmap name $enable_chains { get_nets $name }]
set_dont_touch [lmap name $chain_cells { get_cells $name }]

# REPAIR
# The enables of the gate copies are now long nets with many loads, which repair_design buffers.
# The scan controls are held by case analysis in the functional constraints that the flow times
# with, so the timer carries no slew on their trees and repair would leave them alone. Their case
# analysis is lifted for one repair, which holds those nets to the slew and load limits too, and
# the SDC is then read again.
unset_case_analysis [get_ports $scan_control_ports]
repair_design -slew_margin $scan_control_slew_margin
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Later stages time the functional mode with scan_en held, so they would take the tree's cells for
# untimed and size them down. The cells stay as built and repaired here; the chain nets are freed
# again for antenna repair.
unset_dont_touch [lmap name $enable_chains { get_nets $name }]
lassign [gate_enable_tree] enable_trunk enable_leaves enable_cells
set_dont_touch [lmap inst $enable_cells { sta::db_inst_to_sta $inst }]
hold_trunk_layers

# SCAN ENABLE TREE
# The scan stitch built a buffer tree on scan_en. Repair must have kept it: the port drives only
# buffers, and every chained scan flop and clock gate is reached through them.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enable_loads 0
set enable_ends 0
set reached [dict create]
set pending [list $enable_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$net eq $enable_net} {
            incr enable_loads
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr enable_ends
            dict set reached [$inst getName] 1
        } elseif {[clock_tree_cell $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
set enable_pins 0
set missed {}
set spare_flops 0
set loose_spares {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set group [spare_group $inst]
    if {$group ne ""} {
        # A spare flop is on no chain, and its scan enable stays on its group's tie net.
        incr spare_flops
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
            lappend loose_spares [$inst getName]
        }
        continue
    }
    incr enable_pins
    if {![dict exists $reached [$inst getName]]} {
        lappend missed "[$inst getName] ([[[$inst findITerm SCE] getNet] getName])"
    }
}
puts "scan enable: port drives $enable_loads loads, tree reaches $enable_ends of $enable_pins enable pins"
puts "scan enable: $spare_flops spare flops, [llength $loose_spares] of them off their group's tie net"
if {[llength $loose_spares]} {
    error "spare flops without a tied scan enable: [lrange $loose_spares 0 5]"
}
if {[llength $missed]} {
    puts "scan enable: not reached [lrange $missed 0 5]"
}
if {$enable_loads > $scan_enable_fanout || $enable_ends != $enable_pins} {
    error "scan_en has no complete buffer tree"
}

# REPORT
set report [open $::env(REPORT_DIR)/cts.rpt w]
puts $report [format "clock gate copies   %d" $copies]
puts $report [format "raised gates        %d in %d regions" [dict size $raised_gates] $raised_regions]
puts $report [format "local drivers       %d" [llength $local_nets]]
puts $report [format "padding buffers     %d" $pads]
close $report
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3 >> $::env(REPORT_DIR)/cts.rpt
}
report_clock_skew -digits 3 >> $::env(REPORT_DIR)/cts.rpt
source flow/report_timing.tcl
report_stage cts

write_db $::env(OUTPUT_DB)

write_stage_spare_list
