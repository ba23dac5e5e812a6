# SRAM CLOCK PINS
# Each pin joins the nearest leaf net below its own clock or clock gate that
# still has room under the fanout limit of 8.
proc register_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set master [[[$pin getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set output [[[$pin getInst] findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match sg13g2_*df* $master]} {
                set registers 1
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
    lassign $entry pin root
    set box [$pin getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best NULL
    set best_distance inf
    foreach net [register_leaves [$block findNet $root]] {
        if {[llength [$net getITerms]] > 8} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set location [[$driver getInst] getLocation]
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        error "No leaf of $root has room for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    $pin connect $best
    puts [format "%s/%s on %s, %.1f um from its driver" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
# GATED TREE ROOTS
# The tree builder left a lane's clock gate up to a column's width from the
# root buffer of its gated tree, and the gate's one drive strength then took
# 0.3 ns more on the global routes than on the placement estimate (run 11,
# sample lane 1, 0.196 pF). Each root buffer is moved beside its gate, so a
# clock buffer drives the long wire instead.
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "[$gate getName] drives [llength $loads] pins, not one tree root buffer"
    }
    set root [[lindex $loads 0] getInst]
    lassign [$gate getLocation] x y
    lassign [$root getLocation] root_x root_y
    $root setLocation $x $y
    puts [format "%s moved %.1f um to %s" [$root getName] \
        [expr {(abs($root_x - $x) + abs($root_y - $y)) / double([$block getDbUnitsPerMicron])}] [$gate getName]]
}
detailed_placement

source flow/place_repair.tcl
estimate_parasitics -placement

# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which the tree
# has now set.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)

# TIMING REPAIR
# The tree builder moves each lane's clock gate next to its registers, which
# stretches the gates' enable net across the core, so slew and load are
# repaired ahead of timing.
repair_design_helper
use_cells_for setup
repair_timing_helper -setup
use_cells_for hold
repair_timing_helper -hold

detailed_placement

# Legalization moves some repair buffers far from where the repair put them
# (up to 280 um here), which breaks slew limits and setup, so both repairs
# run again on the legal placement.
estimate_parasitics -placement
use_cells_for load
repair_design_helper
use_cells_for setup
repair_timing_helper -setup
use_cells_for hold
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
