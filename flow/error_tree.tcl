# ERROR BROADCAST
# The combiner's scaled errors (error_ff, error_replica, error_feedback) reach
# every lane each symbol. Each net is built as a planned tree: a root buffer
# beside the register drives the wire to the lanes, and one branch per lane,
# a buffer at the lane's entry (the point of the lane's loads nearest the
# driver), drives that lane's loads alone. The wire from the spine to the
# lanes then carries one buffer input for each lane. In run 15 the register
# drove that wire itself at placement (0.25 pF, 0.85 ns), and the placer's
# buffers on it became the weak drivers of the sign-off misses. The combiner's
# own loads stay on the register's net. The buffers are sized here for the
# wires of each stage. The repair commands may still change the tree where
# timing asks for it: with its nets or buffers don't-touch, repair_design and
# repair_timing stopped on them (RSZ-3006, ODB-0373). A lane with a single
# load, as each symbol lane has, takes it on the root buffer's wire.
set ::error_branch_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::error_branch_slew 0.25

proc error_broadcast_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^error_(ff|replica|feedback)\\?\[\d+\\?\]$} [$net getName]]} {
            lappend nets $net
        }
    }
    if {[llength $nets] != 194} {
        error "found [llength $nets] error broadcast nets, expected 194"
    }
    return $nets
}

proc is_register {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# The lane of a load: its own name for a register, otherwise that of the
# first register found downstream
proc lane_of {inst} {
    set seen [dict create [$inst getName] 1]
    set pending [list $inst]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[[$current getMaster] isBlock]} {
            return ""
        }
        if {[is_register $current]} {
            if {[regexp {^((sample|symbol)_lane\\?\[\d\\?\])\.} [$current getName] -> lane]} {
                return [string map {\\ {}} $lane]
            }
            return ""
        }
        foreach pin [$current getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
            foreach load [[$pin getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend pending $next
            }
        }
    }
    return ""
}

# Loads of a net past any buffers, and the buffers passed
proc leaf_loads {net} {
    set loads {}
    set buffers {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lassign [leaf_loads [[$inst findITerm X] getNet]] below passed
            lappend loads {*}$below
            lappend buffers {*}$passed
        } else {
            lappend loads $pin
        }
    }
    return [list $loads $buffers]
}

proc pin_xy {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set box [[$pin getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

proc clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}

proc build_error_tree {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $::error_branch_cells 0]]
    set nets [error_broadcast_nets]

    # Buffers from the placer's timing repair, and in revision B those of
    # revision A's tree, go first.
    set removed 0
    foreach net $nets {
        lassign [leaf_loads $net] loads buffers
        foreach pin $loads {
            $pin disconnect
            $pin connect $net
        }
        foreach buffer $buffers {
            set output [[$buffer findITerm X] getNet]
            odb::dbInst_destroy $buffer
            if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
                odb::dbNet_destroy $output
            }
            incr removed
        }
    }

    set count 0
    set roots 0
    foreach net $nets {
        set driver [$net getFirstOutput]
        lassign [pin_xy $driver] driver_x driver_y
        set lanes [dict create]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set lane [lane_of [$pin getInst]]
            if {$lane ne ""} {
                dict lappend lanes $lane $pin
            }
        }
        if {[dict size $lanes] == 0} continue

        set root [odb::dbInst_create $block $master "error_root_$roots"]
        set trunk [odb::dbNet_create $block "error_trunk_$roots"]
        if {$root eq "NULL" || $trunk eq "NULL"} {
            error "cannot create error_root_$roots"
        }
        [$root findITerm A] connect $net
        [$root findITerm X] connect $trunk
        $root setLocation [expr {$driver_x - [$master getWidth] / 2}] $driver_y
        $root setPlacementStatus PLACED
        incr roots
        dict for {lane pins} $lanes {
            if {[llength $pins] == 1} {
                set pin [lindex $pins 0]
                $pin disconnect
                $pin connect $trunk
            }
        }

        # Groups of at most eight loads along the longer side of the lane's
        # loads, for the kit's fanout limit
        dict for {lane pins} $lanes {
            if {[llength $pins] < 2} continue
            set points [lmap pin $pins {concat $pin [pin_xy $pin]}]
            set xs [lmap point $points {lindex $point 1}]
            set ys [lmap point $points {lindex $point 2}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set points [lsort -integer -index $axis $points]
            set groups [expr {([llength $points] + 7) / 8}]
            for {set group 0} {$group < $groups} {incr group} {
                set first [expr {$group * [llength $points] / $groups}]
                set last [expr {($group + 1) * [llength $points] / $groups - 1}]
                set members [lrange $points $first $last]
                set xs [lmap point $members {lindex $point 1}]
                set ys [lmap point $members {lindex $point 2}]
                set x [clamp $driver_x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
                set y [clamp $driver_y [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

                set name "error_branch_[string map {\[ "" \] ""} $lane]_$count"
                set buffer [odb::dbInst_create $block $master $name]
                if {$buffer eq "NULL"} {
                    error "cannot create $name"
                }
                set branch [odb::dbNet_create $block "error_branch_net_$count"]
                [$buffer findITerm A] connect $trunk
                [$buffer findITerm X] connect $branch
                foreach point $members {
                    set pin [lindex $point 0]
                    $pin disconnect
                    $pin connect $branch
                }
                $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
                $buffer setPlacementStatus PLACED
                incr count
            }
        }
    }
    puts "Error broadcast: $roots root and $count branch buffers, $removed buffers removed"
}

proc error_tree_buffers {} {
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^error_(root|branch)_} [$inst getName]]} {
            lappend buffers $inst
        }
    }
    return $buffers
}

proc worst_load_slew {buffer} {
    set worst 0.0
    set net [get_nets [[[$buffer findITerm X] getNet] getName]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Each buffer of the tree is sized up until its loads see a slew within the
# target on the wires of the current stage. A resized cell leaves the wire
# estimate stale, so the estimate is made again between the passes, and on
# the global routes the resized cells are legalized and their nets routed
# again first.
proc size_error_branches {parasitics} {
    for {set pass 0} {$pass < [llength $::error_branch_cells]} {incr pass} {
        estimate_parasitics $parasitics
        set resize {}
        foreach buffer [error_tree_buffers] {
            if {[worst_load_slew $buffer] <= $::error_branch_slew} continue
            set index [lsearch -exact $::error_branch_cells [[$buffer getMaster] getName]]
            if {$index < 0 || $index == [llength $::error_branch_cells] - 1} continue
            lappend resize $buffer [lindex $::error_branch_cells [expr {$index + 1}]]
        }
        if {[llength $resize] == 0} break
        if {$parasitics eq "-global_routing"} {
            global_route -start_incremental
        }
        foreach {buffer cell} $resize {
            replace_cell [get_cells [$buffer getName]] $cell
        }
        if {$parasitics eq "-global_routing"} {
            detailed_placement
            global_route -end_incremental
        }
    }
    estimate_parasitics $parasitics
    set sizes [dict create]
    foreach buffer [error_tree_buffers] {
        dict incr sizes [[$buffer getMaster] getName]
    }
    puts "Error broadcast buffer sizes: $sizes"
}
