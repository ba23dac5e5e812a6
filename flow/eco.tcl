source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
source $::env(FASTROUTE_TCL)

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, as after the tree.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# The SPEF of flow/extract.tcl, read for each corner with its capacitance
# scaled as sign-off scales it.
source flow/corner_rc.tcl
read_corner_spefs $::env(RESULTS_DIR)/$::env(ECO_NAME).spef

# WEAK DRIVERS
# A round's new nets are extracted only by the next round or by sign-off, so
# every round leaves the weak cells out of load, slew and setup repair.
source flow/weak_cells.tcl
use_cells_for setup

source flow/eco_result.tcl
puts "Before the ECO"
set before_figures [eco_figures before]

# REPAIR
# Every instance's master, place and nets are recorded, so that the wires of
# each net whose pins move, change cell or change net are removed and routed
# again.
proc instance_state {inst} {
    set nets {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
}

global_route -start_incremental

# CLOCK PIN SLEW
# A tree leaf that serves registers on both sides of a bank column runs round
# the banks, and its far registers see a slow edge (0.39 ns at slow on sample
# lane 1 in run 12, 0.34 ns at typical against a limit of 0.15). Each
# register clock pin over 0.15 ns at the slow corner gets a clock buffer of its
# own beside it; the hold and setup repair below then see its delay. The lane
# clock gates are left out: a buffer at a gate delays the lane's whole gated
# branch, and in run 17 that made revision B's hold -0.007 ns on a scan path
# into symbol lane 3, so the round was not kept.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set prefix "eco_[string map {_eco {}} $::env(ECO_NAME)]"
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.150} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name ${prefix}_clock_buffer_$count -net_name ${prefix}_clock_net_$count
    puts [format "ECO: clock buffer for %s, %.3f ns" [get_full_name $pin] $slew]
    incr count
}

# PARASITICS OF CHANGED NETS
# The repair commands see the extracted wires of the nets that they leave
# alone. Without a parasitics source they give the nets that they create or
# change no wire at all (EST-0027): in run 15 the third round's repair_timing
# read +0.080 ns where the routed result read -0.243 ns, and changed nothing.
# With the placement source each net that they change is estimated again from
# its pins. The source is set only after the clock pin buffers, whose tree
# nets would otherwise be estimated too: lane 1's gated clock net then read
# 0.12 pF against 0.37 pF extracted, and hold repair missed a path that
# routed at -0.21 ns.
est::set_parasitics_src placement

repair_design -verbose

# LOAD AND SLEW LEFT BY REPAIR_DESIGN
# repair_design leaves some nets over their limits at slow: in run 13 it found
# 24 load and 7 slew misses and changed nothing, most of them on sample lane
# 1's nets between the two west channels. A strong driver alone cannot cut a
# long wire's RC, so each such net is split: the loads far from the driver
# get a buffer among them, and the long wire carries that buffer's input
# alone. A buffer or inverter driver is then sized up to the 8x cell, and a
# net with no far loads gets a strong buffer beside a driver of another kind.
# Loads count as far beyond 100 um and beyond half the farthest load's
# distance, and one buffer serves the far loads within 150 um of the farthest.
# Distances are Manhattan, from the driver pin.
set report $::env(REPORTS_DIR)/$::env(ECO_NAME)_electrical.rpt
report_check_types -max_capacitance -max_slew -violators > $report
set stream [open $report]
set drivers [dict create]
foreach line [split [read $stream] \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_ports -quiet $name]
        if {[llength $pin] == 1} continue
        error "no pin $name in $report"
    }
    set net [get_nets -quiet -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name $driver] $driver
    }
}
close $stream

proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc far_load_groups {driver} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [pin_location $driver] driver_x driver_y
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        # Don't-touch loads stay on the net that their own script built.
        if {[[[sta::sta_to_db_pin $pin] getInst] isDoNotTouch]} continue
        lassign [pin_location $pin] x y
        lappend loads [list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    if {[llength $loads] == 0} {
        return {}
    }
    set loads [lsort -integer -decreasing -index 3 $loads]
    set limit [expr {max(100 * $dbu, [lindex $loads 0 3] / 2)}]
    set far {}
    foreach load $loads {
        if {[lindex $load 3] > $limit} {
            lappend far $load
        }
    }

    set groups {}
    while {[llength $far] > 0} {
        lassign [lindex $far 0] seed seed_x seed_y
        set members {}
        set rest {}
        foreach load $far {
            lassign $load pin x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= 150 * $dbu} {
                lappend members $load
            } else {
                lappend rest $load
            }
        }
        set far $rest

        # A group of antenna diodes alone gets no buffer.
        set logic 0
        foreach load $members {
            set master [[[sta::sta_to_db_pin [lindex $load 0]] getInst] getMaster]
            if {[$master getType] ne "CORE_ANTENNACELL"} {
                incr logic
            }
        }
        if {$logic == 0} continue

        set xs [lmap load $members {lindex $load 1}]
        set ys [lmap load $members {lindex $load 2}]
        set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($dbu)}]
        set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]
        lappend groups [list [lmap load $members {lindex $load 0}] $x $y]
    }
    return $groups
}

set count 0
dict for {name driver} $drivers {
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set net [get_nets -of_objects $driver]
    # Don't-touch drivers, the error broadcast's branch buffers, are sized by their own script.
    if {[$inst isDoNotTouch] || [[sta::sta_to_db_net $net] isDoNotTouch]} {
        puts "ECO: $name ($master) is don't-touch, left as it is"
        continue
    }

    set groups [far_load_groups $driver]
    foreach group $groups {
        lassign $group pins x y
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] \
            -buffer_name ${prefix}_split_buffer_$count -net_name ${prefix}_split_net_$count
        puts [format "ECO: %s (%s) split, %d far loads on %s_split_buffer_%d at (%.0f, %.0f)" \
            $name $master [llength $pins] $prefix $count $x $y]
        incr count
    }

    if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} {
        if {$size < 8} {
            replace_cell $cell sg13g2_${kind}_8
            puts "ECO: $name resized from $master"
        }
    } elseif {[llength $groups] == 0} {
        lassign [pin_location $driver] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name ${prefix}_drive_buffer_$count -net_name ${prefix}_drive_net_$count
        puts "ECO: $name ($master) buffered"
        incr count
    }
}

# Buffer removal is left out: the incremental global router then merges the
# two nets' routes, and stops (GRT-0703) when a route no longer reaches a pin
# that the split or repair_design moved.
repair_timing -setup -setup_margin 0.02 -skip_buffer_removal -verbose
use_cells_for hold
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [instance_state $inst]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}

# Nets with partial parasitics in the input are routed again as well. Their
# pins are unchanged, so the driver is disconnected and connected again to
# make the incremental global router route them.
foreach net [dict get $before_figures partial] {
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
            break
        }
    }
    if {$driver eq ""} {
        error "no driver on [$net getName], which has partial parasitics"
    }
    $driver disconnect
    $driver connect $net
    dict set touched [$net getName] $net
    puts "ECO: [$net getName] has partial parasitics and is routed again"
}

puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ECO_NAME).rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[dict size $touched] > 0} {
    detailed_route {*}$route_args
    if {[check_antennas]} {
        repair_antennas
        detailed_route {*}$route_args
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_NAME)_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
# The database is written before extraction, which drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_NAME)_after.spef
read_corner_spefs $::env(RESULTS_DIR)/$::env(ECO_NAME)_after.spef
puts "After the ECO"
set after_figures [eco_figures after]

# A round that leaves setup, hold or the electrical figure worse than its
# input is not kept, and its input goes on as its output.
eco_decide_round $before_figures $after_figures
