source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc item {name passed detail} {
    puts [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# CONSTRAINTS THAT MATCH NOTHING
# The flow constraints are read from their source with object queries that
# record an empty match.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::recorded_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::recorded_COMMAND -quiet {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
proc read_constraints {sdc} {
    set before [llength $::unmatched]
    if {[catch {source $sdc} message]} {
        lappend ::unmatched "$sdc: $message"
    }
    item "objects in [file tail $sdc]" [expr {[llength $::unmatched] == $before}] \
        [join [lrange $::unmatched $before end] "; "]
}
read_constraints $::env(SDC_FILE)

# The stage's own copy, written by the flow, must say what the source says:
# an exception whose pins a netlist change removed comes back wider.
set written $::env(OBJECTS_DIR)/check_flow.sdc
write_sdc -no_timestamp $written
set differences {}
foreach file [list $written $::env(RESULTS_DIR)/$::env(CHECK_SDC)] {
    set stream [open $file]
    lappend texts [lmap line [split [read $stream] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set line
    }]
    close $stream
}
lassign $texts source_lines stage_lines
item "stage constraints" [expr {$source_lines eq $stage_lines}] \
    "$::env(CHECK_SDC) against the source: [llength $stage_lines] and [llength $source_lines] lines"

# UNCONSTRAINED ENDPOINTS
set report $::env(OBJECTS_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set stream [open $report]
set lines [lmap line [split [string trim [read $stream]] "\n"] {
    if {[string trim $line] eq ""} continue
    set line
}]
close $stream
item "timing setup" [expr {[llength $lines] == 0}] "[llength $lines] lines from check_setup ($report)"

# The sign-off modes differ from the flow only in periods and test controls.
read_constraints constraints/func.sdc
read_constraints constraints/shift.sdc

# MACROS
proc polygon_points {polygon} {
    set points [$polygon getPoints]
    set xy {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend xy [$point x] [$point y]
    }
    return $xy
}

# A rectangle lies in a rectilinear polygon when its centre does and no edge
# of the polygon passes through its interior.
proc rectangle_inside {box xy} {
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set inside 0
    set count [expr {[llength $xy] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lrange $xy [expr {2 * $index}] [expr {2 * $index + 1}]] x0 y0
        set next [expr {($index + 1) % $count}]
        lassign [lrange $xy [expr {2 * $next}] [expr {2 * $next + 1}]] x1 y1
        if {($y0 > $cy) != ($y1 > $cy) && $cx < $x0 + ($cy - $y0) * ($x1 - $x0) / double($y1 - $y0)} {
            set inside [expr {!$inside}]
        }
        if {$x0 == $x1 && $x0 > [$box xMin] && $x0 < [$box xMax] &&
            min($y0, $y1) < [$box yMax] && max($y0, $y1) > [$box yMin]} {
            return 0
        }
        if {$y0 == $y1 && $y0 > [$box yMin] && $y0 < [$box yMax] &&
            min($x0, $x1) < [$box xMax] && max($x0, $x1) > [$box xMin]} {
            return 0
        }
    }
    return $inside
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [polygon_points [$block getCoreAreaPolygon]]
set problems {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend problems "$name not fixed"
    }
    if {![rectangle_inside $box $core]} {
        lappend problems "$name outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend problems "$name off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} break
        set box_other [$other getBBox]
        if {[$box xMin] < [$box_other xMax] && [$box_other xMin] < [$box xMax] &&
            [$box yMin] < [$box_other yMax] && [$box_other yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
item "macros" [expr {[llength $macros] == 7 && [llength $problems] == 0}] \
    "[llength $macros] placed; [join $problems {; }]"

# SUPPLIES
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
item "supply pins" [expr {[llength $floating] == 0}] "[llength $floating] unconnected [lrange $floating 0 4]"
# Cells only meet the rails once legalized: before that the grid is checked
# with the macros alone.
set legal [expr {![catch {check_placement} message]}]
set grid_options [expr {$legal ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    set passed [expr {![catch {check_power_grid -net $net {*}$grid_options} message]}]
    item "grid $net" $passed [expr {$passed ? ($legal ? "every instance connected" : "connected, cells not legalized yet") : $message}]
}

if {$failures} {
    puts "check_flow: $failures failed"
    exit 1
}
puts "check_flow: all passed"
