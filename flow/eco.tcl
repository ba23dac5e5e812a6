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

# The last round's new nets are extracted by sign-off alone, so the buffers
# that it inserts for load, slew and setup leave out the cells in
# ECO_DONT_USE. In run 15 a buf_1 that the second round added on a net of
# 0.33 pF cost 1.5 ns. The delay cells must be in the list too, or
# repair_design takes them as its smallest buffer (three on the error
# broadcast of revision B in run 15, -1.49 ns). Hold repair uses them again.
set weak_cells {}
if {[env_var_exists_and_non_empty ECO_DONT_USE]} {
    set weak_cells [get_lib_cells $::env(ECO_DONT_USE)]
    set_dont_use $weak_cells
}

puts "Before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
# Every instance's master and place are recorded, so that the wires of each
# net whose pins move, change or join a new cell are removed and routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# CLOCK PIN SLEW
# A tree leaf that serves registers on both sides of a bank column runs round
# the banks, and its far registers see a slow edge (0.39 ns at slow on sample
# lane 1 in run 12, 0.34 ns at typical against a limit of 0.15). Each
# register clock pin over 0.15 ns at the slow corner gets a clock buffer of its
# own beside it; the hold and setup repair below then see its delay.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set prefix "eco_[string map {_eco {}} $::env(ECO_NAME)]"
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.150} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name ${prefix}_clock_buffer_$count -net_name ${prefix}_clock_net_$count
    puts [format "ECO: clock buffer for %s, %.3f ns" [get_full_name $pin] $slew]
    incr count
}

repair_design -verbose

# LOAD AND SLEW LEFT BY REPAIR_DESIGN
# repair_design leaves nets that carry extracted wires as they are (EST-0027):
# in run 13 it found 24 load and 7 slew misses at slow and changed nothing,
# most of them on sample lane 1's nets between the two west channels. The
# driver of each net still over its limit takes a strong buffer's drive: a
# buffer or inverter is resized, and any other cell gets a buffer beside it.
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
set count 0
dict for {name driver} $drivers {
    set cell [get_cells -of_objects $driver]
    set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
        replace_cell $cell sg13g2_${kind}_8
        puts "ECO: $name resized from $master"
    } else {
        set box [[sta::sta_to_db_pin $driver] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $driver] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name ${prefix}_drive_buffer_$count -net_name ${prefix}_drive_net_$count
        puts "ECO: $name ($master) buffered"
        incr count
    }
}

repair_timing -setup -setup_margin 0.02 -verbose
if {[llength $weak_cells] > 0} {
    unset_dont_use $weak_cells
}
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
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
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
