# BANK PORTS AND ERROR BROADCAST
# Each bank's longest port net with the slowest edge at its SRAM input pins,
# and each lane's branch of the error broadcast, at the slow corner on the
# wires that the session holds.
source flow/error_tree.tcl

proc net_length {net} {
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
        lassign [pin_xy $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

proc net_load {name} {
    return [expr {[[get_nets $name] capacitance [sta::find_scene slow] max] * 1e12}]
}

proc pin_figure {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF"} {
        return 0.0
    }
    return $value
}

proc report_bank_ports {path} {
    set stream [open $path w]
    puts $stream [format "%-14s %-6s %10s %9s  %-12s %9s  %s" bank pins "length um" "load pF" "worst pin" "slew ns" "longest net"]
    foreach sram [[ord::get_db_block] getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        regexp {^((sample|symbol)_lane\\?\[\d\\?\]|u_ring)} [$sram getName] -> bank
        set bank [string map {\\ {}} $bank]
        set longest {}
        set worst {}
        set count 0
        foreach pin [$sram getITerms] {
            set name [[$pin getMTerm] getName]
            if {![regexp {^(A_MEN|A_WEN|A_ADDR|A_DIN|B_MEN|B_REN|B_ADDR|B_DOUT)} $name]} continue
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            incr count
            set length [net_length $net]
            if {$longest eq "" || $length > [lindex $longest 0]} {
                set longest [list $length [$net getName]]
            }
            if {[string match B_DOUT* $name]} continue
            set slew [pin_figure [get_pins "[$sram getName]/$name"] slew_max]
            if {$worst eq "" || $slew > [lindex $worst 0]} {
                set worst [list $slew $name]
            }
        }
        lassign $longest length net
        puts $stream [format "%-14s %-6d %10.1f %9.4f  %-12s %9.3f  %s" $bank $count $length [net_load $net] \
            [lindex $worst 1] [lindex $worst 0] $net]
    }
    close $stream
}

# Each lane's part of the broadcast: its branch buffers' nets, and the loads
# that take a broadcast net directly. Length is the branch's half perimeter,
# or for a direct load its distance from the driver.
proc report_error_tree {path} {
    set lanes [dict create]
    foreach buffer [error_tree_buffers] {
        if {![string match error_branch_* [$buffer getName]]} continue
        set net [[$buffer findITerm X] getNet]
        regexp {^error_branch_(\w+lane\d)_} [$buffer getName] -> lane
        dict lappend lanes $lane [list $net [net_length $net] [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach net [error_broadcast_nets] {
        lassign [pin_xy [$net getFirstOutput]] driver_x driver_y
        foreach pin [$net getITerms] {
            if {[string match error_root_* [[$pin getInst] getName]]} {
                set net [[[$pin getInst] findITerm X] getNet]
                break
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal] || [regexp {^error_(root|branch)_} [[$pin getInst] getName]]} continue
            set lane [string map {\[ "" \] ""} [lane_of [$pin getInst]]]
            if {$lane eq ""} continue
            lassign [pin_xy $pin] x y
            set length [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
            dict lappend lanes $lane [list $net $length [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]]
        }
    }

    set stream [open $path w]
    puts $stream [format "%-13s %8s %10s %9s %9s %10s %9s  %s" lane branches "length um" "load pF" "slew ns" "arrival ns" \
        "slack ns" "worst load"]
    foreach lane [lsort [dict keys $lanes]] {
        set length 0.0
        set load 0.0
        set slew 0.0
        set arrival 0.0
        set slack inf
        set worst ""
        foreach entry [dict get $lanes $lane] {
            lassign $entry net net_length pins
            set length [expr {max($length, $net_length)}]
            set load [expr {max($load, [net_load [$net getName]])}]
            foreach pin $pins {
                set slew [expr {max($slew, [pin_figure $pin slew_max])}]
                set arrival [expr {max($arrival, [pin_figure $pin arrival_max_rise], [pin_figure $pin arrival_max_fall])}]
                set pin_slack [get_property $pin slack_max]
                if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
                    set slack $pin_slack
                    set worst [get_full_name $pin]
                }
            }
        }
        puts $stream [format "%-13s %8d %10.1f %9.4f %9.3f %10.3f %9.3f  %s" $lane [llength [dict get $lanes $lane]] \
            $length $load $slew $arrival $slack $worst]
    }
    close $stream
}
